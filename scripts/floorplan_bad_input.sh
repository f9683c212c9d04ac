#!/usr/bin/env bash
# Floorplan check on a copy of a database with one macro turned; the check must reject it
set -euo pipefail
level=$1
database=$2
bad=$(mktemp -d)/rotated.odb
DB=$database OUT=$bad openroad -no_splash -exit scripts/rotate_macro.tcl
LEVEL=$level DB=$bad openroad -no_splash -exit scripts/check_floorplan.tcl
