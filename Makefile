include tools/tools.mk

TOP := ccm
BUILD := build/flow
VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/ccm_flow.sdc
FUNC_SDC := constraints/ccm_func.sdc
SHIFT_SDC := constraints/ccm_shift.sdc
SDCS := $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC)
LIBS := $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $(VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
        $(VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
LEFS := $(VIEWS)/lef/sg13g2_tech.lef $(VIEWS)/lef/sg13g2_stdcell.lef \
        $(VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
FLOW_COMMON := flow/common.tcl flow/settings.tcl

export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(FLOW_SDC)
export FLOW_SDC_FUNC := $(FUNC_SDC)
export FLOW_SDC_SHIFT := $(SHIFT_SDC)
export FLOW_THREADS
export SYNTH_SOURCES := $(SOURCES)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_DIR := $(BUILD)/synth

.PHONY: synth floorplan scan pdn global stitch detail place timing equiv early checkfp checkfp-selftest picture clean

# A stage runs again only when the content of its inputs changes: its folder keeps the
# SHA-256 of the inputs of its last good run, and the previous stage's sum is among them.
# $(1) stage, $(2) input files, $(3) result, $(4) command
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$(cat $(2) Makefile tools/tools.mk | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.sha256; \
	  start=$$(date +%s); \
	  if $(4) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	    echo "$$sum" > $(BUILD)/$(1)/inputs.sha256; \
	    echo "$(1): done in $$(($$(date +%s) - $$start)) s"; \
	  else \
	    tail -n 25 $(BUILD)/$(1)/$(1).log; \
	    echo "$(1): FAILED, see $(BUILD)/$(1)/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

synth:
	$(call stage,synth,$(SOURCES) tools/synth.tcl $(SDCS) $(LIBS) $(LEFS),$(BUILD)/synth/$(TOP).v,$(SYNTH_RUN))
	@cat $(BUILD)/synth/cells.rpt

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/inputs.sha256 flow/floorplan.tcl $(FLOW_COMMON) $(SDCS) $(LEFS),$(BUILD)/floorplan/$(TOP).odb,$(PNR_RUN) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan/inputs.sha256 flow/scan.tcl $(FLOW_COMMON),$(BUILD)/scan/$(TOP).odb,$(PNR_RUN) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/scan/inputs.sha256 flow/pdn.tcl $(FLOW_COMMON),$(BUILD)/pdn/$(TOP).odb,$(PNR_RUN) flow/pdn.tcl)

global: pdn
	$(call stage,place,$(BUILD)/pdn/inputs.sha256 flow/place.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/place/$(TOP).odb,$(PNR_RUN) flow/place.tcl)

stitch: global
	$(call stage,stitch,$(BUILD)/place/inputs.sha256 flow/stitch.tcl $(FLOW_COMMON),$(BUILD)/stitch/$(TOP).odb,$(PNR_RUN) flow/stitch.tcl)

detail: stitch
	$(call stage,detail,$(BUILD)/stitch/inputs.sha256 flow/detail.tcl $(FLOW_COMMON),$(BUILD)/detail/$(TOP).def,$(PNR_RUN) flow/detail.tcl)

timing: detail
	$(call stage,timing_func,$(BUILD)/detail/inputs.sha256 flow/timing.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/detail/slack_func.rpt,FLOW_MODE=func $(PNR_RUN) flow/timing.tcl)
	$(call stage,timing_shift,$(BUILD)/detail/inputs.sha256 flow/timing.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/detail/slack_shift.rpt,FLOW_MODE=shift $(PNR_RUN) flow/timing.tcl)

place: timing
	@cat $(BUILD)/detail/cells.rpt $(BUILD)/detail/slack_func.rpt $(BUILD)/detail/slack_shift.rpt

equiv: place
	$(call stage,equiv,$(BUILD)/detail/inputs.sha256 $(SOURCES) tools/equiv/run.sh tools/equiv/job.yaml tools/equiv/netlist.tcl,$(BUILD)/equiv/work/report.json,$(EQUIV_RUN))

early: place
	@rm -rf $(BUILD)/early
	$(SIGNOFF) run signoff/$(TOP).toml -j $(FLOW_THREADS) --early $(BUILD)/detail/$(TOP).def --out $(BUILD)/early

checkfp: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/detail/$(TOP).def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt

checkfp-selftest: place
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/cases/break_floorplan.py $(BUILD)/detail/$(TOP).def $(BUILD)/selftest/broken.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/selftest/broken.def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the broken floorplan, as it must"; \
	fi

picture: place
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) $(OPENROAD) -no_init -exit scripts/picture.tcl
	@ls -l $(BUILD)/$(TOP).png

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan scan pdn place stitch detail timing_func timing_shift equiv early selftest)
	rm -f $(BUILD)/taps.json $(BUILD)/$(TOP).png
