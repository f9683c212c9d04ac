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
BUILD_DIR = build/lane_$(if $(filter 0.5,$(LANE_RATE)),half,rate$(LANE_RATE))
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

.PHONY: synth floorplan place ci-flow synth-timing early ci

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
# partitions' abstracts and timing models.
STAGE_HELPERS = flow/lib/platform.tcl
PARTITIONS = $(if $(filter chest,$(LEVEL)),lane denoiser)
openroad_stage = $(STAGE) -s $(BUILD_DIR)/$(1).stamp -l $(BUILD_DIR)/$(1).log -o $(BUILD_DIR)/$(1).odb \
  $(addprefix -i ,flow/lib/$(1).tcl $(wildcard flow/$(LEVEL)/$(1).tcl) $(STAGE_HELPERS) $(SDC) $(2)) \
  -- openroad -no_splash -threads $(THREADS) -exit flow/lib/$(1).tcl

floorplan: synth
	@$(call openroad_stage,floorplan,$(BUILD_DIR)/synth.v $(foreach part,$(PARTITIONS),build/$(part)/$(part).lef build/$(part)/reports/place_power.rpt))

place: floorplan
	@$(call openroad_stage,place,$(BUILD_DIR)/floorplan.odb $(foreach part,$(PARTITIONS),build/$(part)/$(part)_SS.lib))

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
