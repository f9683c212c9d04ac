# RTL of the two changes: patched copies, model, testbench and equivalence (include eco/rules.mk)

ECO_REVISIONS = rounding flag flag_base
ECO_BUILD = build/eco_rtl
export JOBS ?= 2

.PHONY: eco-rtl eco-model eco-rounding eco-bench eco-equivalence eco-equivalence-rtl eco-cell-count eco-bad-inputs

eco-rtl:
	@for revision in $(ECO_REVISIONS); do \
	  eco/apply.sh $$revision $(ECO_BUILD)/$$revision || exit 1; \
	done

eco-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check > $(ECO_BUILD)/cases_check.log

eco-rounding:
	eco/rounding_check.sh

eco-bench:
	@for revision in $(ECO_REVISIONS); do \
	  eco/bench.sh $$revision || exit 1; \
	done

eco-equivalence-rtl:
	@for revision in $(ECO_REVISIONS); do \
	  eco/equivalence.sh --rtl-only $$revision || exit 1; \
	done

eco-equivalence:
	@for revision in $(ECO_REVISIONS); do \
	  eco/equivalence.sh $$revision || exit 1; \
	done

# Every bad input must be refused with status 1: 0 would be a check that passes anything, and
# 2 a script that stopped before it checked.
define eco_refused
	@status=0; $(1) > $(ECO_BUILD)/refused.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(ECO_BUILD)/refused.log; echo "NOT REFUSED (status $$status): $(1)"; exit 1; fi; \
	echo "refused: $(1)"

endef

# Cell count of an ECO on two small databases with seven changes between them, written from
# the platform's LEFs. The count must pass a limit of 7 here and is refused at 6 below.
ECO_CELL_PAIR = $(ECO_BUILD)/cell_changes
eco_pair_count = env BASE=$(ECO_CELL_PAIR)/base.odb REVISED=$(ECO_CELL_PAIR)/revised.odb LIMIT=$(1) NAME=pair \
  OUT=$(ECO_CELL_PAIR)/eco_cells_$(1).txt openroad -no_splash -threads 1 -exit eco/cell_changes.tcl

eco-cell-count:
	@mkdir -p $(ECO_CELL_PAIR)
	@OUT=$(ECO_CELL_PAIR) openroad -no_splash -threads 1 -exit eco/cell_changes_pair.tcl > $(ECO_CELL_PAIR)/pair.log 2>&1 \
	  || { tail -5 $(ECO_CELL_PAIR)/pair.log; exit 1; }
	$(call eco_pair_count,7)

eco-bad-inputs: eco-cell-count
	@mkdir -p $(ECO_BUILD)
	$(call eco_refused,eco/apply.sh --bad-input flag $(ECO_BUILD)/bad)
	$(call eco_refused,eco/apply.sh --bad-context flag_base $(ECO_BUILD)/bad)
	$(call eco_refused,python3 model/test_model.py --bad-revisions)
	$(call eco_refused,eco/rounding_check.sh --bad-input)
	$(foreach revision,$(ECO_REVISIONS),$(call eco_refused,eco/bench.sh --bad-input $(revision)))
	$(foreach revision,$(ECO_REVISIONS),$(call eco_refused,eco/equivalence.sh --bad-input --rtl-only $(revision)))
	$(call eco_refused,eco/equivalence.sh --bad-variant --rtl-only flag_base)
	$(call eco_refused,$(call eco_pair_count,6))

# Layout ECO of the rounding change on the routed lane
# The base is the lane's routed database. Its copy of another run can stand in through
# ECO_LAYOUT_BASE, with ECO_LAYOUT_DIR pointing the results elsewhere.
ECO_LAYOUT_BASE ?= build/lane/final.odb
ECO_LAYOUT_DIR ?= build/lane_rounding
ECO_LAYOUT_THREADS ?= 2
ECO_LAYOUT_STAGE = flow/lib/stage.sh
ECO_LAYOUT_ENV = LEVEL=lane BUILD_DIR=$(ECO_LAYOUT_DIR) THREADS=$(ECO_LAYOUT_THREADS)
ECO_LAYOUT_RTL = $(ECO_LAYOUT_DIR)/patched/rtl

# The specification's limit on the cells that a late change may add or move, per partition
# master and at the top. Each ECO's final database is counted against its own base, and the
# stage fails above the limit (eco/README.rst gives what counts).
ECO_PARTITION_CELLS = 250
ECO_TOP_CELLS = 100

# Count of one ECO: $(1) the base database, $(2) the revised one, $(3) the limit, $(4) the name.
# The last line repeats the count when the stage is kept.
define eco_cells
	@$(ECO_LAYOUT_STAGE) -s $(dir $(2))eco_cells.stamp -l $(dir $(2))eco_cells.log -o $(dir $(2))reports/eco_cells.txt \
	  -i eco/cell_changes.tcl -i $(1) -i $(2) \
	  -- env BASE=$(1) REVISED=$(2) LIMIT=$(3) NAME=$(4) OUT=$(dir $(2))reports/eco_cells.txt \
	  openroad -no_splash -threads 1 -exit eco/cell_changes.tcl
	@tail -1 $(dir $(2))reports/eco_cells.txt
endef

.PHONY: eco-layout-rounding eco-layout-place eco-layout-final eco-layout-gds eco-layout-timing eco-layout-synth \
  eco-layout-bench eco-layout-design

eco-layout-rounding: eco-layout-gds eco-layout-timing eco-layout-synth eco-layout-design

$(ECO_LAYOUT_RTL)/lane/lane_datapath.sv: eco/rounding.patch eco/apply.sh
	eco/apply.sh rounding $(ECO_LAYOUT_DIR)/patched

# Insertion, legalization, setup repair and the reroute of the touched nets
eco-layout-place: $(ECO_LAYOUT_RTL)/lane/lane_datapath.sv
	@$(ECO_LAYOUT_STAGE) -s $(ECO_LAYOUT_DIR)/eco.stamp -l $(ECO_LAYOUT_DIR)/eco.log -o $(ECO_LAYOUT_DIR)/eco.odb \
	  -i eco/layout_rounding.tcl -i eco/layout_map.tcl -i flow/lib/incremental.tcl -i flow/lib/incremental_route.sh \
	  -i flow/lib/incremental_route.tcl -i flow/lib/platform.tcl -i flow/lib/setup.tcl -i flow/lane/setup.tcl \
	  -i constraints/lane.sdc \
	  -i $(ECO_LAYOUT_BASE) -i $(ECO_LAYOUT_RTL)/lane/lane_datapath.sv \
	  -- sh -c '$(ECO_LAYOUT_ENV) ECO_BASE=$(ECO_LAYOUT_BASE) ECO_RTL=$(ECO_LAYOUT_RTL) \
	    openroad -no_splash -threads $(ECO_LAYOUT_THREADS) -exit eco/layout_rounding.tcl \
	    && $(ECO_LAYOUT_ENV) flow/lib/incremental_route.sh eco'

# Netlist, DEF, database and SPEF by the flow's own final stage
eco-layout-final: eco-layout-place
	@$(ECO_LAYOUT_STAGE) -s $(ECO_LAYOUT_DIR)/final.stamp -l $(ECO_LAYOUT_DIR)/final.log \
	  -o $(ECO_LAYOUT_DIR)/final.odb -o $(ECO_LAYOUT_DIR)/final.v -o $(ECO_LAYOUT_DIR)/final.spef -o $(ECO_LAYOUT_DIR)/final.def \
	  -i flow/lib/final.tcl -i flow/lib/names.tcl -i $(ECO_LAYOUT_DIR)/eco.odb \
	  -- env $(ECO_LAYOUT_ENV) openroad -no_splash -threads $(ECO_LAYOUT_THREADS) -exit flow/lib/final.tcl
	$(call eco_cells,$(ECO_LAYOUT_BASE),$(ECO_LAYOUT_DIR)/final.odb,$(ECO_PARTITION_CELLS),lane_rounding)

eco-layout-gds: eco-layout-final
	@$(ECO_LAYOUT_STAGE) -s $(ECO_LAYOUT_DIR)/gds.stamp -l $(ECO_LAYOUT_DIR)/gds.log -o $(ECO_LAYOUT_DIR)/final.gds \
	  -i flow/lib/gds.sh -i $(ECO_LAYOUT_DIR)/final.def \
	  -- flow/lib/gds.sh $(ECO_LAYOUT_DIR) lane

# Timing from the ECO's own extraction, one session at a time: the flow's report in both modes
# and the paths from zr
ECO_LAYOUT_TIMING = func_SS func_FF shift_SS shift_FF
eco-layout-timing: eco-layout-final
	@for run in $(ECO_LAYOUT_TIMING); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(ECO_LAYOUT_STAGE) -s $(ECO_LAYOUT_DIR)/timing_$$run.stamp -l $(ECO_LAYOUT_DIR)/timing_$$run.log \
	    -o $(ECO_LAYOUT_DIR)/reports/final_timing_$$run.txt \
	    -i flow/lib/final_timing.tcl -i constraints/lane.sdc -i $(ECO_LAYOUT_DIR)/final.odb -i $(ECO_LAYOUT_DIR)/final.spef \
	    -- env $(ECO_LAYOUT_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner openroad -no_splash -threads 1 -exit flow/lib/final_timing.tcl \
	    > /dev/null || exit 1; \
	done
	@for corner in SS FF; do \
	  $(ECO_LAYOUT_STAGE) -s $(ECO_LAYOUT_DIR)/slack_$$corner.stamp -l $(ECO_LAYOUT_DIR)/slack_$$corner.log \
	    -o $(ECO_LAYOUT_DIR)/reports/eco_slack_$$corner.txt \
	    -i eco/layout_slack.tcl -i constraints/lane.sdc -i $(ECO_LAYOUT_DIR)/final.odb -i $(ECO_LAYOUT_DIR)/final.spef \
	    -- env $(ECO_LAYOUT_ENV) CORNER=$$corner openroad -no_splash -threads 1 -exit eco/layout_slack.tcl \
	    > /dev/null || exit 1; \
	done
	@cat $(ECO_LAYOUT_DIR)/reports/final_timing_*.txt $(ECO_LAYOUT_DIR)/reports/eco_slack_*.txt

# Synthesized netlist of the patched lane, for the sign-off's equiv and rtl checks. The
# committed flow runs in a tree of its own, since it takes its sources from rtl/.
eco-layout-synth: $(ECO_LAYOUT_RTL)/lane/lane_datapath.sv
	@rm -rf $(ECO_LAYOUT_DIR)/synth_tree
	@mkdir -p $(ECO_LAYOUT_DIR)/synth_tree
	@git archive HEAD Makefile flow constraints | tar -x -C $(ECO_LAYOUT_DIR)/synth_tree
	@cp -r $(ECO_LAYOUT_RTL) $(ECO_LAYOUT_DIR)/synth_tree/rtl
	@cd $(ECO_LAYOUT_DIR)/synth_tree && env -u BUILD_DIR -u LEVEL $(MAKE) -f Makefile synth LEVEL=lane THREADS=1 \
	  > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	@cp $(ECO_LAYOUT_DIR)/synth_tree/build/lane/synth.v $(ECO_LAYOUT_DIR)/synth.v
	@grep -h 'cells' $(ECO_LAYOUT_DIR)/synth_tree/build/lane/synth_stat.txt | head -3

# Bench cases of the rounded lane, written by the model with the rounding. The testbench reads
# tests/cases from the folder it runs in, and the sign-off runs it from the project's root, so
# the bench copy here has that path replaced by the folder of these cases.
ECO_LAYOUT_BENCH = $(ECO_LAYOUT_DIR)/bench
ECO_LAYOUT_CASES = workload stalls short fullscale lowsnr mismatch

eco-layout-bench:
	@rm -rf $(ECO_LAYOUT_BENCH)
	@mkdir -p $(ECO_LAYOUT_BENCH)
	python3 model/make_cases.py --rounding --out $(ECO_LAYOUT_BENCH)/cases $(ECO_LAYOUT_CASES) \
	  > $(ECO_LAYOUT_BENCH)/cases.log
	@sed 's|"tests/cases/|"$(ECO_LAYOUT_BENCH)/cases/|' tb/chest_tb.sv > $(ECO_LAYOUT_BENCH)/chest_tb.sv
	@if grep -q 'tests/cases' $(ECO_LAYOUT_BENCH)/chest_tb.sv || cmp -s tb/chest_tb.sv $(ECO_LAYOUT_BENCH)/chest_tb.sv; then \
	  echo "eco-layout-bench: the testbench's case path was not replaced"; exit 1; \
	fi
	@diff tb/chest_tb.sv $(ECO_LAYOUT_BENCH)/chest_tb.sv > $(ECO_LAYOUT_BENCH)/chest_tb.diff || true

# Design file of the patched lane and its bench
eco-layout-design: $(ECO_LAYOUT_RTL)/lane/lane_datapath.sv eco-layout-bench
	python3 eco/layout_design.py $(ECO_LAYOUT_RTL) $(ECO_LAYOUT_BENCH) $(ECO_LAYOUT_DIR)/design.json

# Layout ECO of the convergence flag on the rounded lane
# The base is the routed database of the rounding ECO, and the change is counted against it.
# The flops' names come from the patched lane synthesized by the committed flow, so that
# target runs first.
ECO_FLAG_BASE ?= build/lane_rounding/final.odb
ECO_FLAG_DIR ?= build/lane_flag
ECO_FLAG_CHAINS ?= build/lane/scan_chains.txt
ECO_FLAG_ENV = LEVEL=lane BUILD_DIR=$(ECO_FLAG_DIR) THREADS=$(ECO_LAYOUT_THREADS)
ECO_FLAG_RTL = $(ECO_FLAG_DIR)/patched/rtl
ECO_FLAG_SDC = constraints/lane.sdc eco/flag_crossings.sdc

.PHONY: eco-layout-flag eco-layout-flag-place eco-layout-flag-vt eco-layout-flag-final eco-layout-flag-gds eco-layout-flag-timing \
  eco-layout-flag-synth eco-layout-flag-bench eco-layout-flag-design eco-layout-flag-compare

eco-layout-flag: eco-layout-flag-gds eco-layout-flag-timing eco-layout-flag-synth eco-layout-flag-design

$(ECO_FLAG_RTL)/lane/lane_settings.sv: eco/rounding.patch eco/flag.patch eco/apply.sh
	eco/apply.sh flag $(ECO_FLAG_DIR)/patched

# Synthesized netlist of the patched lane, for the flops' names and the sign-off's equiv and rtl
# checks, by the committed flow in a tree of its own. The stage lists what the tree's synthesis
# reads, so that the hand-off check can follow the flag's ECO back to its sources. The tree's
# make is called by name and without the caller's flags, since a $(MAKE) line would run even
# under make -n and empty the tree.
ECO_FLAG_SYNTH_FLOW = Makefile flow/lib/synth.tcl flow/lib/setup.tcl flow/lane/setup.tcl flow/lane/files.txt
ECO_FLAG_SYNTH_RTL = $(foreach pattern,$(shell cat flow/lane/files.txt),$(sort $(wildcard $(patsubst rtl/%,$(ECO_FLAG_RTL)/%,$(pattern)))))
$(ECO_FLAG_DIR)/synth.v: $(ECO_FLAG_RTL)/lane/lane_settings.sv
	@$(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/synth.stamp -l $(ECO_FLAG_DIR)/synth.log -o $@ \
	  $(addprefix -i ,$(ECO_FLAG_SYNTH_FLOW) $(ECO_FLAG_SYNTH_RTL)) \
	  -- sh -c 'rm -rf $(ECO_FLAG_DIR)/synth_tree && mkdir -p $(ECO_FLAG_DIR)/synth_tree \
	    && git archive HEAD Makefile flow constraints | tar -x -C $(ECO_FLAG_DIR)/synth_tree \
	    && cp -r $(ECO_FLAG_RTL) $(ECO_FLAG_DIR)/synth_tree/rtl \
	    && cd $(ECO_FLAG_DIR)/synth_tree && env -u BUILD_DIR -u LEVEL -u LANE_RATE -u MAKEFLAGS make -f Makefile synth LEVEL=lane THREADS=1 \
	    && cd $(CURDIR) && cp $(ECO_FLAG_DIR)/synth_tree/build/lane/synth.v $@'

eco-layout-flag-synth: $(ECO_FLAG_DIR)/synth.v

# Insertion, legalization, repair of the new cells and the reroute of the touched nets
eco-layout-flag-place: $(ECO_FLAG_DIR)/synth.v
	@$(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/eco.stamp -l $(ECO_FLAG_DIR)/eco.log -o $(ECO_FLAG_DIR)/eco.odb \
	  -o $(ECO_FLAG_DIR)/scan_chains.txt \
	  -i eco/layout_flag.tcl -i eco/layout_flag_map.tcl -i eco/layout_flag_nets.py -i eco/cell_functions.py \
	  -i flow/lib/incremental.tcl \
	  -i flow/lib/incremental_route.sh -i flow/lib/incremental_route.tcl -i flow/lib/platform.tcl \
	  -i flow/lib/setup.tcl -i flow/lane/setup.tcl $(foreach sdc,$(ECO_FLAG_SDC),-i $(sdc)) \
	  -i $(ECO_FLAG_BASE) -i $(ECO_FLAG_CHAINS) -i $(ECO_FLAG_DIR)/synth.v \
	  -i $(ECO_FLAG_RTL)/lane/lane_settings.sv -i $(ECO_FLAG_RTL)/lane/lane_datapath.sv \
	  -- sh -c '$(ECO_FLAG_ENV) ECO_BASE=$(ECO_FLAG_BASE) ECO_RTL=$(ECO_FLAG_RTL) ECO_SYNTH=$(ECO_FLAG_DIR)/synth.v \
	    ECO_CHAINS=$(ECO_FLAG_CHAINS) openroad -no_splash -threads $(ECO_LAYOUT_THREADS) -exit eco/layout_flag.tcl \
	    && $(ECO_FLAG_ENV) flow/lib/incremental_route.sh eco'

# Threshold-voltage swaps on the routed change, from its own extraction (eco/layout_flag_vt.tcl):
# same footprints, so nothing is added, moved or routed again
eco-layout-flag-vt: eco-layout-flag-place
	@$(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/vt.stamp -l $(ECO_FLAG_DIR)/vt.log -o $(ECO_FLAG_DIR)/vt.odb \
	  -i eco/layout_flag_vt.tcl -i flow/lib/platform.tcl $(foreach sdc,$(ECO_FLAG_SDC),-i $(sdc)) -i $(ECO_FLAG_DIR)/eco.odb \
	  -- sh -c 'for step in extract swap; do env $(ECO_FLAG_ENV) VT_STEP=$$step openroad -no_splash -threads $(ECO_LAYOUT_THREADS) -exit eco/layout_flag_vt.tcl || exit 1; done'

# Netlist, DEF, database and SPEF by the flow's own final stage
eco-layout-flag-final: eco-layout-flag-vt
	@$(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/final.stamp -l $(ECO_FLAG_DIR)/final.log \
	  -o $(ECO_FLAG_DIR)/final.odb -o $(ECO_FLAG_DIR)/final.v -o $(ECO_FLAG_DIR)/final.spef -o $(ECO_FLAG_DIR)/final.def \
	  -i flow/lib/final.tcl -i flow/lib/names.tcl -i $(ECO_FLAG_DIR)/vt.odb \
	  -- env $(ECO_FLAG_ENV) ROUTED=vt openroad -no_splash -threads $(ECO_LAYOUT_THREADS) -exit flow/lib/final.tcl
	$(call eco_cells,$(ECO_FLAG_BASE),$(ECO_FLAG_DIR)/final.odb,$(ECO_PARTITION_CELLS),lane_flag)

eco-layout-flag-gds: eco-layout-flag-final
	@$(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/gds.stamp -l $(ECO_FLAG_DIR)/gds.log -o $(ECO_FLAG_DIR)/final.gds \
	  -i flow/lib/gds.sh -i $(ECO_FLAG_DIR)/final.def \
	  -- flow/lib/gds.sh $(ECO_FLAG_DIR) lane

# Timing from the ECO's own extraction, with the crossings of the flag constrained, one mode
# and corner a session
eco-layout-flag-timing: eco-layout-flag-final
	@for run in $(ECO_LAYOUT_TIMING); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/timing_$$run.stamp -l $(ECO_FLAG_DIR)/timing_$$run.log \
	    -o $(ECO_FLAG_DIR)/reports/flag_timing_$$run.txt \
	    -i eco/layout_flag_timing.tcl $(foreach sdc,$(ECO_FLAG_SDC),-i $(sdc)) \
	    -i $(ECO_FLAG_DIR)/final.odb -i $(ECO_FLAG_DIR)/final.spef \
	    -- env $(ECO_FLAG_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner openroad -no_splash -threads 1 -exit eco/layout_flag_timing.tcl \
	    > /dev/null || exit 1; \
	done
	@cat $(ECO_FLAG_DIR)/reports/flag_timing_*.txt

# Bench cases of the flagged lane: the base bench's six and the flag's own, written by the model
# with the rounding, and the testbench copy that reads them (see eco-layout-bench)
ECO_FLAG_BENCH = $(ECO_FLAG_DIR)/bench
ECO_FLAG_CASES = $(ECO_LAYOUT_CASES) flag

eco-layout-flag-bench:
	@rm -rf $(ECO_FLAG_BENCH)
	@mkdir -p $(ECO_FLAG_BENCH)
	python3 model/make_cases.py --rounding --out $(ECO_FLAG_BENCH)/cases $(ECO_FLAG_CASES) > $(ECO_FLAG_BENCH)/cases.log
	@sed 's|"tests/cases/|"$(ECO_FLAG_BENCH)/cases/|' tb/chest_tb.sv > $(ECO_FLAG_BENCH)/chest_tb.sv
	@if grep -q 'tests/cases' $(ECO_FLAG_BENCH)/chest_tb.sv || cmp -s tb/chest_tb.sv $(ECO_FLAG_BENCH)/chest_tb.sv; then \
	  echo "eco-layout-flag-bench: the testbench's case path was not replaced"; exit 1; \
	fi
	@diff tb/chest_tb.sv $(ECO_FLAG_BENCH)/chest_tb.sv > $(ECO_FLAG_BENCH)/chest_tb.diff || true

# Design file of the flagged lane. Every test runs with +convergence, since the registers test
# otherwise expects CONV_THR to read zero, and the flag's own test is added.
eco-layout-flag-design: $(ECO_FLAG_RTL)/lane/lane_settings.sv eco-layout-flag-bench
	python3 eco/layout_design.py $(ECO_FLAG_RTL) $(ECO_FLAG_BENCH) $(ECO_FLAG_DIR)/design.json \
	  --option +convergence --test '+test=flag +seed=17'

# Register by register against the base and against the patched lane's synthesis, on random
# states. The sign-off's equiv check is the proof; this one runs in a minute.
eco-layout-flag-compare: eco-layout-flag-final
	python3 eco/layout_compare.py $(ECO_FLAG_BASE:.odb=.v) $(ECO_FLAG_DIR)/final.v > $(ECO_FLAG_DIR)/reports/compare_base.txt
	python3 eco/layout_compare.py $(ECO_FLAG_DIR)/synth.v $(ECO_FLAG_DIR)/final.v > $(ECO_FLAG_DIR)/reports/compare_synth.txt
	@head -2 $(ECO_FLAG_DIR)/reports/compare_base.txt $(ECO_FLAG_DIR)/reports/compare_synth.txt

# Top with a revised lane
# The lane's outline, pins and LEF are frozen, so a variant top keeps the base top's routed
# database and takes the revised lane's GDS and Liberty views. Each is assembled in
# build/chest_VARIANT, where scripts/handoff.sh and the sign-off expect it.
ECO_TOP_BASE ?= build/chest

.PHONY: eco-chest-rounding eco-chest-flag eco-layout-flag-views

# TT view of the rounded lane, from the same timing runs as its SS and FF views. The flag's
# timing runs take TT as well.
ECO_LAYOUT_TIMING += func_TT

# Views of the flagged lane, written with the flag's timing by the flow's own timing script in
# the functional mode, one corner a session. That script reads constraints/lane.sdc alone, so
# the slack lines it writes beside the views leave the flag's crossings unbounded. The
# crossings lie inside the lane and do not reach the views' port arcs, and the flag's timing
# is that of eco/layout_flag_timing.tcl.
ECO_FLAG_VIEWS = SS TT FF
eco-layout-flag-timing: eco-layout-flag-views
eco-layout-flag-views: eco-layout-flag-final
	@for corner in $(ECO_FLAG_VIEWS); do \
	  $(ECO_LAYOUT_STAGE) -s $(ECO_FLAG_DIR)/views_$$corner.stamp -l $(ECO_FLAG_DIR)/views_$$corner.log \
	    -o $(ECO_FLAG_DIR)/views/lane_$$corner.lib \
	    -i flow/lib/final_timing.tcl -i flow/lib/platform.tcl -i constraints/lane.sdc \
	    -i $(ECO_FLAG_DIR)/final.odb -i $(ECO_FLAG_DIR)/final.spef \
	    -- env LEVEL=lane BUILD_DIR=$(ECO_FLAG_DIR) SIGNOFF_MODE=func CORNER=$$corner \
	    openroad -no_splash -threads 1 -exit flow/lib/final_timing.tcl \
	    > /dev/null || exit 1; \
	done
	@ls $(ECO_FLAG_DIR)/views

# Design file of the top on the revised lane: the lane's patched sources and its bench, with
# the committed denoiser and top
ECO_TOP_DESIGN = \
  if (.files | index("rtl/lane/*.sv")) == null or (.bench.files | index("tb/*.sv")) == null \
  then error("design.json no longer names rtl/lane/*.sv and tb/*.sv") else . end \
  | .files = $$lane[0].files + (.files - ["rtl/common/*.sv", "rtl/lane/*.sv"]) \
  | .bench.files |= map(if . == "tb/*.sv" then ($$lane[0].bench.files | map(select(endswith("/chest_tb.sv"))))[] else . end) \
  | .bench.data = $$lane[0].bench.data \
  | .bench.plusargs = $$lane[0].bench.plusargs

# Variant top, $(1) the revision and $(2) its lane's folder. The top's database, netlist, DEF
# and SPEF are copied rather than linked, so that a rerun of the base top in its own folder
# cannot change them under a running sign-off or hand-off. The stage compares contents, so
# the next run copies a new base again.
define eco_chest
	@cmp -s $(2)/views/lane.lef build/lane/views/lane.lef || { \
	  echo "eco-chest-$(1): $(2)/views/lane.lef differs from build/lane/views/lane.lef, and a variant top needs the frozen LEF"; \
	  exit 1; }
	@$(ECO_LAYOUT_STAGE) -s build/chest_$(1)/final.stamp -l build/chest_$(1)/final.log \
	  $(foreach file,odb v def spef,-o build/chest_$(1)/final.$(file) -i $(ECO_TOP_BASE)/final.$(file)) \
	  -- cp $(foreach file,odb v def spef,$(ECO_TOP_BASE)/final.$(file)) build/chest_$(1)/
	$(call eco_cells,$(ECO_TOP_BASE)/final.odb,build/chest_$(1)/final.odb,$(ECO_TOP_CELLS),chest_$(1))
	@$(ECO_LAYOUT_STAGE) -s build/chest_$(1)/gds.stamp -l build/chest_$(1)/gds.log -o build/chest_$(1)/final.gds \
	  -i flow/lib/gds.sh -i build/chest_$(1)/final.def -i build/lane/views/lane.lef -i build/denoiser/views/denoiser.lef \
	  -i $(2)/final.gds -i build/denoiser/final.gds \
	  -- flow/lib/gds.sh build/chest_$(1) chest $(2)/final.gds build/denoiser/final.gds
	jq --slurpfile lane $(2)/design.json '$(ECO_TOP_DESIGN)' design.json > build/chest_$(1)/design.json
	@ls build/chest_$(1)
endef

eco-chest-rounding: eco-layout-gds eco-layout-timing eco-layout-design
	$(call eco_chest,rounding,$(ECO_LAYOUT_DIR))

eco-chest-flag: eco-layout-flag-gds eco-layout-flag-timing eco-layout-flag-design
	$(call eco_chest,flag,$(ECO_FLAG_DIR))
