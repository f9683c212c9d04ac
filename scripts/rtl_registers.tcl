# Registers of the top's own RTL: yosys -c scripts/rtl_registers.tcl, with OUT and RTL_FILES set
yosys -import

set out $::env(OUT)
source flow/lib/setup.tcl

# Cells and macros as black boxes
foreach lib [liberty_files $base_vt SS] { read_liberty -lib $lib }
dict for {macro lib} $macro_libs { read_liberty -lib $lib }

# Whole design
# The lane is elaborated with its real parameter and emptied only afterwards, because
# yosys-slang rejects a real parameter on a module that it reads as a black box.
read_slang --keep-hierarchy --ignore-assertions --top chest {*}$::env(RTL_FILES)
hierarchy -check -top chest

# Partitions emptied
set partitions [tee -q -s result.string select -list-mod chest/t:lane\$* chest/t:denoiser\$* %u %M]
set partitions [split [string trim $partitions] "\n"]
if {[llength $partitions] != 5} { error "expected 5 partition modules, found: $partitions" }
foreach module $partitions { blackbox $module }
hierarchy -top chest

# Own logic, flat
# The separator is the one the synthesis flow flattens with, so that names compare directly.
yosys proc -norom
scratchpad -set flatten.separator /
flatten
select -assert-none t:\$mem*
write_json $out/registers_proc.json

# Constant, equal and unused registers
# opt runs twice: with every named wire kept it only folds constant registers and merges
# equal ones, and the plain run also drops registers without load, which the first run keeps.
design -save flat
setattr -set keep 1 w:* w:\$* %d
opt -full
write_json $out/registers_kept.json
design -load flat
opt -full
write_json $out/registers_opt.json
