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
