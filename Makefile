# Implementation flow: make synth|floorplan|place LEVEL=lane|denoiser|chest

LEVEL ?= lane
THREADS ?= 4
LANE_RATE ?=
SIGNOFF_MODES = func shift

ifneq ($(filter-out lane denoiser chest,$(LEVEL)),)
$(error LEVEL must be lane, denoiser or chest)
endif

# The lane at another rate is built beside the base one.
ifeq ($(strip $(LANE_RATE)),)
BUILD_DIR = build/$(LEVEL)
else ifeq ($(LEVEL),lane)
BUILD_DIR = build/lane_$(if $(filter 50,$(LANE_RATE)),half,rate$(LANE_RATE))
else
$(error LANE_RATE applies to LEVEL=lane only)
endif

export LEVEL BUILD_DIR THREADS LANE_RATE
export TMPDIR ?= /tmp

STAGE = flow/lib/stage.sh
SETUP = flow/lib/setup.tcl flow/$(LEVEL)/setup.tcl
SDC = constraints/$(LEVEL).sdc
# The top reads the partitions' sources for their ports.
SOURCE_LEVELS = $(LEVEL) $(if $(filter chest,$(LEVEL)),lane denoiser)
FILE_LISTS = $(foreach level,$(SOURCE_LEVELS),flow/$(level)/files.txt)
RTL = $(foreach pattern,$(shell cat $(FILE_LISTS)),$(sort $(wildcard $(pattern))))

.PHONY: synth floorplan place cts global_route route closure eco fix swap final timing gds views ci-flow synth-timing early ci signoff bump-sources

# Synthesis
synth:
	@mkdir -p $(BUILD_DIR)
	@$(STAGE) -s $(BUILD_DIR)/synth.stamp \
	  -o $(BUILD_DIR)/synth.v -o $(BUILD_DIR)/synth_stat.txt \
	  -i flow/lib/synth.tcl $(addprefix -i ,$(SETUP) $(FILE_LISTS) $(RTL)) -v LANE_RATE \
	  -- yosys -q -l $(BUILD_DIR)/synth.log -c flow/lib/synth.tcl
	@cat $(BUILD_DIR)/synth_stat.txt

# Placement stages
# Each reads the previous stage's database and writes its own. The top also reads the
# partitions' abstracts and timing models. A level's own script for a stage, where the
# stage has one (the top's tree stage), runs in place of the shared one and sources it.
STAGE_HELPERS = flow/lib/platform.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(wildcard flow/$(LEVEL)/spares.tcl)
PARTITIONS = $(if $(filter chest,$(LEVEL)),lane denoiser)
openroad_stage = $(STAGE) -s $(BUILD_DIR)/$(1).stamp -l $(BUILD_DIR)/$(1).log -o $(BUILD_DIR)/$(1).odb \
  $(addprefix -i ,flow/lib/$(1).tcl $(wildcard flow/$(LEVEL)/$(1).tcl) $(STAGE_HELPERS) $(SDC) $(2)) \
  -- openroad -no_splash -threads $(THREADS) -exit $(or $(3),flow/lib/$(1).tcl)

PARTITION_LEFS = $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
PARTITION_LIBS = $(foreach part,$(PARTITIONS),$(foreach corner,SS TT FF,build/$(part)/views/$(part)_$(corner).lib))
PARTITION_GDS = $(foreach part,$(PARTITIONS),build/$(part)/final.gds)

floorplan: synth
	@$(call openroad_stage,floorplan,$(BUILD_DIR)/synth.v $(PARTITION_LEFS) $(foreach part,$(PARTITIONS),build/$(part)/reports/place_power.rpt))

place: floorplan
	@$(call openroad_stage,place,$(BUILD_DIR)/floorplan.odb $(PARTITION_LIBS))

cts: place
	@$(call openroad_stage,cts,$(BUILD_DIR)/place.odb $(PARTITION_LIBS),$(wildcard flow/$(LEVEL)/cts.tcl))

global_route: cts
	@$(call openroad_stage,global_route,$(BUILD_DIR)/cts.odb $(PARTITION_LIBS))

route: global_route
	@$(call openroad_stage,route,$(BUILD_DIR)/global_route.odb)

# Clock, port-register, slew and hold repairs on the extracted routed database, with the
# touched nets routed again. The extraction runs in a session of its own, since it changes
# the database.
closure: route
	@$(STAGE) -s $(BUILD_DIR)/closure.stamp -l $(BUILD_DIR)/closure.log -o $(BUILD_DIR)/closure.odb \
	  -i flow/lib/closure.tcl -i flow/lib/port_registers.tcl -i flow/lib/names.tcl $(addprefix -i ,$(wildcard flow/$(LEVEL)/closure.tcl) $(STAGE_HELPERS) $(SDC) $(BUILD_DIR)/route.odb $(PARTITION_LIBS)) \
	  -i flow/lib/incremental.tcl -i flow/lib/incremental_route.sh -i flow/lib/incremental_route.tcl \
	  -- sh -c 'for step in extract repair; do CLOSURE_STEP=$$step openroad -no_splash -threads $(THREADS) -exit flow/lib/closure.tcl || exit 1; done; \
	    flow/lib/incremental_route.sh closure'

# ECO on the closed database: the last violations repaired where they stand, and only the
# touched nets routed again. The top takes a third round, since its hold buffers route with
# detours that each round's estimates miss (r18: -117.1 ps after round 2, -22.2 ps after a
# third).
ECO_ROUNDS = $(if $(filter chest,$(LEVEL)),closure:eco_1 eco_1:eco_2 eco_2:eco,closure:eco_1 eco_1:eco)
eco: closure
	@$(STAGE) -s $(BUILD_DIR)/eco.stamp -l $(BUILD_DIR)/eco.log -o $(BUILD_DIR)/eco.odb \
	  -i flow/lib/eco.tcl -i flow/lib/names.tcl $(addprefix -i ,$(wildcard flow/$(LEVEL)/eco.tcl) $(STAGE_HELPERS) $(SDC) $(BUILD_DIR)/closure.odb $(PARTITION_LIBS)) \
	  -i flow/lib/incremental.tcl -i flow/lib/incremental_route.sh -i flow/lib/incremental_route.tcl \
	  -- sh -c 'for round in $(ECO_ROUNDS); do \
	      for step in extract repair; do \
	        ECO_FROM=$${round%:*} ECO_ROUND=$${round#*:} ECO_STEP=$$step openroad -no_splash -threads $(THREADS) -exit flow/lib/eco.tcl || exit 1; \
	      done; \
	      flow/lib/incremental_route.sh $${round#*:} || exit 1; \
	    done'

# Last repairs of the top and the lane at every corner, on the extraction of flow/lib/eco.tcl's
# own step. The denoiser goes from its ECO stage straight to the final stage.
FIXED_LEVELS = chest lane
ROUTED = $(if $(filter chest,$(LEVEL)),swap,$(if $(filter $(FIXED_LEVELS),$(LEVEL)),fix,eco))
fix: eco
ifneq ($(filter $(FIXED_LEVELS),$(LEVEL)),)
	@$(STAGE) -s $(BUILD_DIR)/fix.stamp -l $(BUILD_DIR)/fix.log -o $(BUILD_DIR)/fix.odb \
	  -i flow/lib/fix.tcl -i flow/lib/eco.tcl -i flow/lib/names.tcl -i flow/lib/port_registers.tcl \
	  $(addprefix -i ,$(STAGE_HELPERS) $(SDC) $(BUILD_DIR)/eco.odb $(PARTITION_LIBS)) \
	  -i flow/lib/incremental.tcl -i flow/lib/incremental_route.sh -i flow/lib/incremental_route.tcl \
	  -- sh -c 'ECO_FROM=eco ECO_ROUND=fix ECO_STEP=extract openroad -no_splash -threads $(THREADS) -exit flow/lib/eco.tcl \
	    && openroad -no_splash -threads $(THREADS) -exit flow/lib/fix.tcl && flow/lib/incremental_route.sh fix'
endif

# Threshold-voltage swaps on the top's routed database, which need no placement or route
# (flow/chest/swap.tcl)
swap: fix
ifeq ($(LEVEL),chest)
	@$(STAGE) -s $(BUILD_DIR)/swap.stamp -l $(BUILD_DIR)/swap.log -o $(BUILD_DIR)/swap.odb \
	  -i flow/chest/swap.tcl $(addprefix -i ,$(STAGE_HELPERS) $(SDC) $(BUILD_DIR)/fix.odb $(PARTITION_LIBS)) \
	  -- sh -c 'for step in extract setup hold setup hold setup hold write; do \
	      SWAP_STEP=$$step openroad -no_splash -threads $(THREADS) -exit flow/chest/swap.tcl || exit 1; \
	    done'
endif

final: swap
	@$(STAGE) -s $(BUILD_DIR)/final.stamp -l $(BUILD_DIR)/final.log \
	  -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/final.v -o $(BUILD_DIR)/final.spef -o $(BUILD_DIR)/final.def \
	  -i flow/lib/final.tcl -i flow/lib/names.tcl $(addprefix -i ,$(STAGE_HELPERS) $(BUILD_DIR)/$(ROUTED).odb) \
	  -- $(if $(filter-out eco,$(ROUTED)),env ROUTED=$(ROUTED) )openroad -no_splash -threads $(THREADS) -exit flow/lib/final.tcl

# Timing of the routed level in each mode and corner, one session each, and the partition's
# timing views (functional mode, one corner a session)
TIMING_RUNS = func_SS func_FF func_TT shift_SS shift_FF
timing: final
	@for run in $(TIMING_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(STAGE) -s $(BUILD_DIR)/timing_$$run.stamp -l $(BUILD_DIR)/timing_$$run.log \
	    -o $(BUILD_DIR)/reports/final_timing_$$run.txt \
	    -i flow/lib/final_timing.tcl $(addprefix -i ,$(STAGE_HELPERS) $(SDC) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(PARTITION_LIBS)) \
	    -- env SIGNOFF_MODE=$$mode CORNER=$$corner openroad -no_splash -threads 1 -exit flow/lib/final_timing.tcl \
	    > /dev/null & \
	done; \
	wait; \
	status=0; for run in $(TIMING_RUNS); do \
	  [ -f $(BUILD_DIR)/timing_$$run.stamp ] || { echo "timing $$run failed, see $(BUILD_DIR)/timing_$$run.log"; status=1; }; \
	done; \
	cat $(BUILD_DIR)/reports/final_timing_*.txt > $(BUILD_DIR)/reports/final_timing.txt; \
	cat $(BUILD_DIR)/reports/final_timing.txt; exit $$status

gds: final
	@$(STAGE) -s $(BUILD_DIR)/gds.stamp -l $(BUILD_DIR)/gds.log -o $(BUILD_DIR)/final.gds \
	  -i flow/lib/gds.sh $(addprefix -i ,$(BUILD_DIR)/final.def $(PARTITION_LEFS) $(PARTITION_GDS)) \
	  -- flow/lib/gds.sh $(BUILD_DIR) $(LEVEL) $(PARTITION_GDS)

# Hand-off views of a level: GDS, abstract, timing views, netlist, SPEF and SDC
views: timing gds
	@cp $(SDC) $(BUILD_DIR)/views/
	@ls $(BUILD_DIR)/views

ci-flow:
	$(MAKE) place LEVEL=lane LANE_RATE=

# Constraint checks
# Timing of the synthesized netlist at SS with no wire load, in every mode.
synth-timing: synth
	@for mode in $(SIGNOFF_MODES); do \
	  SIGNOFF_MODE=$$mode sta -no_splash -exit flow/lib/synth_timing.tcl > $(BUILD_DIR)/synth_timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/synth_timing_$$mode.log; exit 1; }; \
	  echo "$$mode: $$(grep -h '^worst slack' $(BUILD_DIR)/synth_timing_$$mode.txt | tr '\n' ' ')"; \
	done

early: synth
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/synth.v

# Checks run on every landing
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Every level to GDS, sign-off on each and the project's own scripts (hours, outside CI)
signoff:
	scripts/signoff.sh

# The top's bump feed points for the drop analysis, from its floorplan (committed output)
bump-sources:
	DB=build/chest/floorplan.odb OUT=signoff/chest.bumps.toml openroad -no_splash -exit scripts/bump_sources.tcl

# Hand-off views of one variant (base, rounding, flag or flag_base) into build/handoff/VARIANT
.PHONY: handoff
handoff:
	scripts/handoff.sh $(or $(VARIANT),base)
