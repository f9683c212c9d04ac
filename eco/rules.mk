# RTL of the two changes: patched copies, model, testbench and equivalence (include eco/rules.mk)

ECO_REVISIONS = rounding flag flag_base
ECO_BUILD = build/eco_rtl
export JOBS ?= 2

.PHONY: eco-rtl eco-model eco-rounding eco-bench eco-equivalence eco-equivalence-rtl eco-bad-inputs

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

eco-bad-inputs:
	@mkdir -p $(ECO_BUILD)
	$(call eco_refused,eco/apply.sh --bad-input flag $(ECO_BUILD)/bad)
	$(call eco_refused,eco/apply.sh --bad-context flag_base $(ECO_BUILD)/bad)
	$(call eco_refused,python3 model/test_model.py --bad-revisions)
	$(call eco_refused,eco/rounding_check.sh --bad-input)
	$(foreach revision,$(ECO_REVISIONS),$(call eco_refused,eco/bench.sh --bad-input $(revision)))
	$(foreach revision,$(ECO_REVISIONS),$(call eco_refused,eco/equivalence.sh --bad-input --rtl-only $(revision)))
	$(call eco_refused,eco/equivalence.sh --bad-variant --rtl-only flag_base)

# Layout ECO of the rounding change on the routed lane
# The base is the lane's routed database. Its copy of another run can stand in through
# ECO_LAYOUT_BASE, with ECO_LAYOUT_DIR pointing the results elsewhere.
ECO_LAYOUT_BASE ?= build/lane/final.odb
ECO_LAYOUT_DIR ?= build/lane_rounding
ECO_LAYOUT_THREADS ?= 2
ECO_LAYOUT_STAGE = flow/lib/stage.sh
ECO_LAYOUT_ENV = LEVEL=lane BUILD_DIR=$(ECO_LAYOUT_DIR) THREADS=$(ECO_LAYOUT_THREADS)
ECO_LAYOUT_RTL = $(ECO_LAYOUT_DIR)/patched/rtl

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
