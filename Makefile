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
GRADE_SDC := constraints/ccm_func_150.sdc
SHIFT_SDC := constraints/ccm_shift.sdc
SDCS := $(FLOW_SDC) $(FUNC_SDC) $(GRADE_SDC) $(SHIFT_SDC)
LIBS := $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $(VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
        $(VIEWS)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
LEFS := $(VIEWS)/lef/sg13g2_tech.lef $(VIEWS)/lef/sg13g2_stdcell.lef \
        $(VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_HOOKS)

export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(FLOW_SDC)
export FLOW_SDC_FUNC := $(FUNC_SDC)
export FLOW_SDC_GRADE := $(GRADE_SDC)
export FLOW_SDC_SHIFT := $(SHIFT_SDC)
export FLOW_THREADS
export SYNTH_SOURCES := $(SOURCES)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_DIR := $(BUILD)/synth

.PHONY: ci synth floorplan scan pdn global stitch detail place timing equiv equiv-final early checkfp checkfp-routed checkfp-selftest picture clean \
  cts groute route eco final gds netlist spef lib lef sdc views layout-picture signoff

# A stage runs again only when the content of its inputs or its command changes: its folder
# keeps the SHA-256 of the inputs of its last good run, and the previous stage's sum is among them.
# The thread count is left out of the command, so that a run with other threads reuses the stages.
# $(1) stage, $(2) input files, $(3) result, $(4) command
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$( (cat $(2) tools/tools.mk; echo "$(4)" | sed 's/-threads [0-9]*//g') | sha256sum | cut -d' ' -f1); \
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
	$(call stage,timing_func_150,$(BUILD)/detail/inputs.sha256 flow/timing.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/detail/slack_func_150.rpt,FLOW_MODE=func_150 $(PNR_RUN) flow/timing.tcl)
	$(call stage,timing_shift,$(BUILD)/detail/inputs.sha256 flow/timing.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/detail/slack_shift.rpt,FLOW_MODE=shift $(PNR_RUN) flow/timing.tcl)

place: timing
	@cat $(BUILD)/detail/cells.rpt $(BUILD)/detail/slack_func.rpt $(BUILD)/detail/slack_func_150.rpt $(BUILD)/detail/slack_shift.rpt

equiv: place
	$(call stage,equiv,$(BUILD)/detail/inputs.sha256 $(SOURCES) tools/equiv/run.sh tools/equiv/job.yaml tools/equiv/netlist.tcl,$(BUILD)/equiv/work/report.json,$(EQUIV_RUN))

# The final netlist, clock trees, routed repair and ECO stage included, against the RTL.
# It is proved equal to the placed netlist, which make equiv proves equal to the RTL.
equiv-final: final equiv
	$(call stage,equiv_final,$(BUILD)/final/inputs.sha256 $(BUILD)/equiv/inputs.sha256 tools/equiv/run.sh tools/equiv/job_final.yaml tools/equiv/netlist.tcl,$(BUILD)/equiv_final/work/report.json,EQUIV_FROM=final $(EQUIV_RUN))

early: place
	@rm -rf $(BUILD)/early
	$(SIGNOFF) run signoff/$(TOP).toml -j $(FLOW_THREADS) --early $(BUILD)/detail/$(TOP).def --out $(BUILD)/early

checkfp: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/detail/$(TOP).def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt --config signoff/$(TOP)_common.toml

# The routed design against the outline's utilization and the sign-off supply sources.
checkfp-routed:
	@test -f $(BUILD)/final/$(TOP).def || { echo "no final layout in $(BUILD)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/final/$(TOP).def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt --config signoff/$(TOP)_common.toml --stage routed

checkfp-selftest: place
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/cases/break_floorplan.py $(BUILD)/detail/$(TOP).def $(BUILD)/selftest/broken.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/selftest/broken.def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt > $(BUILD)/selftest/broken.out; then \
	  cat $(BUILD)/selftest/broken.out; echo "check_floorplan passed a broken floorplan"; exit 1; \
	elif grep -q '^FAIL channels' $(BUILD)/selftest/broken.out && grep -q '^FAIL pins' $(BUILD)/selftest/broken.out; then \
	  grep -A1 '^FAIL' $(BUILD)/selftest/broken.out; echo "check_floorplan failed the broken floorplan, as it must"; \
	else \
	  cat $(BUILD)/selftest/broken.out; echo "check_floorplan failed for another reason"; exit 1; \
	fi
	$(PYTHON) tests/cases/move_source.py signoff/$(TOP)_common.toml $(BUILD)/selftest/moved_source.toml
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/detail/$(TOP).def --settings flow/settings.tcl \
	  --chains $(BUILD)/stitch/chains.rpt --config $(BUILD)/selftest/moved_source.toml > $(BUILD)/selftest/moved_source.out; then \
	  cat $(BUILD)/selftest/moved_source.out; echo "check_floorplan passed a moved supply source"; exit 1; \
	elif grep -q '^FAIL supply sources' $(BUILD)/selftest/moved_source.out; then \
	  grep -A1 '^FAIL supply sources' $(BUILD)/selftest/moved_source.out; \
	  echo "check_floorplan failed the moved supply source, as it must"; \
	else \
	  cat $(BUILD)/selftest/moved_source.out; echo "check_floorplan failed for another reason"; exit 1; \
	fi

picture: place
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) $(OPENROAD) -no_init -exit scripts/picture.tcl
	@ls -l $(BUILD)/$(TOP).png

# CLOCK TREE, ROUTING AND HAND-OFF
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIBS := $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
  $(BUILD)/lib/$(macro)_$(corner).lib))
REPORT_RUNS := func_150:slow func_150:typ func_150:fast func:slow shift:slow shift:fast
KLAYOUT ?= klayout

# The SRAM views state the read data's capacitance limit in farads, where the unit is pF.
$(BUILD)/lib/%.lib: $(VIEWS)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/\(max_capacitance *: *\)"6\.4e-14"/\10.064/' $< > $@

# Timing of a stage's database in each mode and corner, one session each.
# $(1) stage
report_runs = for run in $(REPORT_RUNS); do set -- $$(echo $$run | tr : ' '); \
  FLOW_STAGE=$(1) FLOW_MODE=$$1 FLOW_CORNER=$$2 $(PNR_RUN) flow/report.tcl || exit 1; done

cts: place $(SRAM_LIBS)
	$(call stage,cts,$(BUILD)/detail/inputs.sha256 flow/cts.tcl $(FLOW_COMMON) $(SDCS) $(SRAM_LIBS),$(BUILD)/cts/$(TOP).odb,$(PNR_RUN) flow/cts.tcl)
	$(call stage,cts_timing,$(BUILD)/cts/inputs.sha256 flow/report.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/cts/timing/slack_shift_fast.rpt,$(call report_runs,cts))
	@cat $(BUILD)/cts/timing/slack_*.rpt

# Global routing and its repairs are a stage of their own, so that a change is judged on the
# global routes before detailed routing starts.
groute: cts
	$(call stage,groute,$(BUILD)/cts/inputs.sha256 flow/groute.tcl $(FLOW_COMMON) $(SDCS) $(SRAM_LIBS),$(BUILD)/groute/$(TOP).odb,$(PNR_RUN) flow/groute.tcl)

route: groute
	$(call stage,route,$(BUILD)/groute/inputs.sha256 flow/route.tcl $(FLOW_COMMON) $(SDCS) $(SRAM_LIBS),$(BUILD)/route/$(TOP).odb,$(PNR_RUN) flow/route.tcl)
	$(call stage,route_timing,$(BUILD)/route/inputs.sha256 flow/report.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/route/timing/slack_shift_fast.rpt,$(call report_runs,route))
	@cat $(BUILD)/route/timing/slack_*.rpt

# ECO ON THE ROUTED DATABASE
eco: route
	$(call stage,eco,$(BUILD)/route/inputs.sha256 flow/eco.tcl $(FLOW_COMMON) $(SDCS) $(SRAM_LIBS),$(BUILD)/eco/$(TOP).odb,$(PNR_RUN) flow/eco.tcl)
	@cat $(BUILD)/eco/eco.rpt

# FINAL LAYOUT AND HAND-OFF VIEWS
# FINAL_FROM names the routed stage that the final database is taken from.
FINAL_FROM ?= eco
space := $(empty) $(empty)
comma := ,
GDS_LEFS := $(subst $(space),$(comma),$(strip $(LEFS)))
GDS_CELLS := $(subst $(space),$(comma),$(strip $(VIEWS)/gds/sg13g2_stdcell.gds $(addprefix $(VIEWS)/gds/,$(addsuffix .gds,$(MACROS)))))

final: $(FINAL_FROM)
	$(call stage,final,$(BUILD)/$(FINAL_FROM)/inputs.sha256 flow/final.tcl flow/merge_gds.py $(FLOW_COMMON),$(BUILD)/final/$(TOP).gds,(FLOW_FROM=$(FINAL_FROM) $(PNR_RUN) flow/final.tcl && $(KLAYOUT) -zz -rd design=$(BUILD)/final/$(TOP).def -rd top=$(TOP) -rd lefs=$(GDS_LEFS) -rd gds=$(GDS_CELLS) -rd tech=$(VIEWS)/sg13g2.lyt -rd out=$(BUILD)/final/$(TOP).gds -r flow/merge_gds.py))

gds: final
	@ls -l $(BUILD)/final/$(TOP).gds

netlist: final
	@ls -l $(BUILD)/final/$(TOP).v

spef: final
	@ls -l $(BUILD)/final/$(TOP)_*.spef

# Timing models of each functional grade at every corner and of shift at the slow and fast ones,
# one session each, with their port tables: ccm_CORNER for 133 MHz, ccm_func_150_CORNER for the
# 150 MHz grade and ccm_shift_CORNER. Shift runs at 25 MHz in both grades.
VIEW_CORNERS := slow typ fast
SHIFT_CORNERS := slow fast
MODELS := $(VIEW_CORNERS) $(addprefix func_150_,$(VIEW_CORNERS)) $(addprefix shift_,$(SHIFT_CORNERS))
MODEL_SDCS := $(BUILD)/views/$(TOP)_func_model.sdc $(BUILD)/views/$(TOP)_func_150_model.sdc $(BUILD)/views/$(TOP)_shift_model.sdc
VIEW_SDCS := $(TOP)_func.sdc $(TOP)_func_150.sdc $(TOP)_shift.sdc

$(BUILD)/views/$(TOP)_func_model.sdc $(BUILD)/views/$(TOP)_shift_model.sdc: $(BUILD)/views/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# The grade's file sets the period and sources the functional constraints, which are copied in.
$(BUILD)/views/$(TOP)_func_150_model.sdc: $(GRADE_SDC) $(FUNC_SDC)
	@mkdir -p $(@D)
	(grep -v '^source ' $(GRADE_SDC); sed '/set_driving_cell/d' $(FUNC_SDC)) > $@

lib lef: final $(MODEL_SDCS)
	$(call stage,views_lib,$(BUILD)/final/inputs.sha256 flow/views.tcl scripts/lef_pins.py $(FLOW_COMMON) $(MODEL_SDCS),$(BUILD)/views/$(TOP)_shift_fast_ports.txt,(for mode in func func_150; do for corner in $(VIEW_CORNERS); do FLOW_VIEW=lib FLOW_MODE=$$mode FLOW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; done; done && for corner in $(SHIFT_CORNERS); do FLOW_VIEW=lib FLOW_MODE=shift FLOW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; done))
	@ls -l $(BUILD)/views/$(TOP).lef $(foreach model,$(MODELS),$(BUILD)/views/$(TOP)_$(model).lib $(BUILD)/views/$(TOP)_$(model)_ports.txt)

sdc: final
	$(call stage,views_sdc,$(BUILD)/final/inputs.sha256 flow/views.tcl $(FLOW_COMMON) $(SDCS),$(BUILD)/views/$(TOP)_shift.sdc,for mode in func func_150 shift; do FLOW_VIEW=sdc FLOW_MODE=$$mode FLOW_CORNER=slow $(PNR_RUN) flow/views.tcl || exit 1; done)
	@ls -l $(addprefix $(BUILD)/views/,$(VIEW_SDCS))

views: gds lef lib netlist spef sdc layout-picture

layout-picture: final
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$(BUILD)/final/$(TOP).png \
	  PICTURE_WIDTH=800 $(OPENROAD) -no_init -exit scripts/picture.tcl
	@ls -l $(BUILD)/final/$(TOP).png

# The whole sign-off: the command on the final layout for the specification at 133 MHz and for
# the 150 MHz grade, then the project's own checks and figures. The second run goes ahead whatever
# the first one gives, and the target fails if either fails. SIGNOFF_ARGS adds options of the
# command, such as --release or --record.
SIGNOFF_ARGS ?=
signoff: final views
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out build/signoff-full || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_150.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out build/signoff-150 || status=1; \
	exit $$status
	$(MAKE) checkfp-routed scan-shift xcheck clock-report clock-causes hold-report chain-ends crossing-report slack-correlation \
	  cell-classes ir-map-150 equiv-final handoff

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan scan pdn place stitch detail timing_func timing_func_150 timing_shift equiv early selftest \
	  lib cts cts_timing groute route route_timing eco final equiv_final views views_lib views_sdc handoff ir)
	rm -f $(BUILD)/taps.json $(BUILD)/$(TOP).png

# CELLS BY CLASS
# Count and area of the final layout's cells by class, fill and macros apart. The self-test reads
# the cells with the macros' LEF alone, which must fail.
CELL_LEFS := $(filter-out %_tech.lef,$(LEFS))
.PHONY: cell-classes cell-classes-selftest endpoint-record endpoint-record-selftest
cell-classes:
	@test -f $(BUILD)/final/$(TOP).def || { echo "no final layout in $(BUILD)"; exit 1; }
	$(PYTHON) scripts/cell_classes.py --def $(BUILD)/final/$(TOP).def --lef $(CELL_LEFS)

cell-classes-selftest:
	@mkdir -p $(BUILD)/selftest
	@if $(PYTHON) scripts/cell_classes.py --def $(BUILD)/final/$(TOP).def --lef $(filter %_bist.lef,$(CELL_LEFS)) \
	  > $(BUILD)/selftest/cell_classes.out; then \
	  cat $(BUILD)/selftest/cell_classes.out; echo "cell classes passed cells without a LEF size"; exit 1; \
	elif grep -q '^cell classes: FAIL, no LEF size for sg13g2_' $(BUILD)/selftest/cell_classes.out; then \
	  cat $(BUILD)/selftest/cell_classes.out; echo "cell classes failed the cells without a LEF size, as they must"; \
	else \
	  cat $(BUILD)/selftest/cell_classes.out; echo "cell classes failed for another reason"; exit 1; \
	fi

# ENDPOINTS AT GLOBAL ROUTE
# Every setup endpoint below the routed margin at each step of the global route stage, by class
# and unit. The self-test garbles the slack of one row, which must fail, alone and in a comparison.
GROUTE_TABLES := before_repair after_repair after_recovery
endpoint-record:
	$(PYTHON) scripts/endpoint_record.py $(foreach table,$(GROUTE_TABLES),$(table)=$(BUILD)/groute/endpoints_$(table).tsv) \
	  --threshold 0.4 --report $(BUILD)/groute/endpoints.rpt

endpoint-record-selftest:
	@mkdir -p $(BUILD)/selftest
	sed '2s/\t[-0-9.]*\t\([0-9]*\t\)/\tslack\t\1/' $(BUILD)/groute/endpoints_before_repair.tsv > $(BUILD)/selftest/endpoints.tsv
	@if $(PYTHON) scripts/endpoint_record.py broken=$(BUILD)/selftest/endpoints.tsv --report $(BUILD)/selftest/endpoints.rpt \
	  > $(BUILD)/selftest/endpoints.out; then \
	  cat $(BUILD)/selftest/endpoints.out; echo "endpoint record passed a row without a slack"; exit 1; \
	elif grep -q '^endpoint record: FAIL, .*endpoints.tsv:2: unparsed line' $(BUILD)/selftest/endpoints.out; then \
	  cat $(BUILD)/selftest/endpoints.out; echo "endpoint record failed the row without a slack, as it must"; \
	else \
	  cat $(BUILD)/selftest/endpoints.out; echo "endpoint record failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/endpoint_record.py --compare good=$(BUILD)/groute/endpoints_before_repair.tsv broken=$(BUILD)/selftest/endpoints.tsv \
	  --report $(BUILD)/selftest/endpoints_compare.rpt > $(BUILD)/selftest/endpoints_compare.out; then \
	  cat $(BUILD)/selftest/endpoints_compare.out; echo "endpoint record compared a row without a slack"; exit 1; \
	elif grep -q '^endpoint record: FAIL, .*endpoints.tsv:2: unparsed line' $(BUILD)/selftest/endpoints_compare.out; then \
	  cat $(BUILD)/selftest/endpoints_compare.out; echo "endpoint record --compare failed the row without a slack, as it must"; \
	else \
	  cat $(BUILD)/selftest/endpoints_compare.out; echo "endpoint record --compare failed for another reason"; exit 1; \
	fi

# SPEED GRADES
# The 150 MHz grade's design description is written from design.json; the check fails on a copy
# whose pixel clock was renamed.
.PHONY: design-grades grade-design-selftest
design-grades:
	$(PYTHON) scripts/grade_design.py --out design_150.json

grade-design-selftest:
	@mkdir -p $(BUILD)/selftest
	sed 's/"port": "clk_pix"/"port": "clk_pixel"/' design.json > $(BUILD)/selftest/design.json
	@if $(PYTHON) scripts/grade_design.py --source $(BUILD)/selftest/design.json > $(BUILD)/selftest/grade.out; then \
	  cat $(BUILD)/selftest/grade.out; echo "grade design passed a design without clk_pix"; exit 1; \
	elif grep -q '^grade design: FAIL, .* has 0 clk_pix entries' $(BUILD)/selftest/grade.out; then \
	  cat $(BUILD)/selftest/grade.out; echo "grade design failed the design without clk_pix, as it must"; \
	else \
	  cat $(BUILD)/selftest/grade.out; echo "grade design failed for another reason"; exit 1; \
	fi

# The test command of the README: model, unit tests, RTL sign-off, flow through placement.
ci:
	bash scripts/ci.sh

# IR MAP
# Maps and hot spots of the last whole sign-off. They read its folder and the final DEF and
# never rebuild them, so a DEF or taps from another layout show as a failure.
# ir-map-150 maps the grade's run, whose virus load draws more at 150 MHz.
IR_SIGNOFF ?= build/signoff-full
IR_CONFIG ?= signoff/$(TOP).toml
IR_DIR ?= $(BUILD)/ir
.PHONY: ir-map ir-map-150 ir-map-selftest

ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_SIGNOFF) $(BUILD)/final/$(TOP).def $(IR_CONFIG) $(IR_DIR)

ir-map-150:
	$(MAKE) ir-map IR_SIGNOFF=build/signoff-150 IR_CONFIG=signoff/$(TOP)_150.toml IR_DIR=$(BUILD)/ir_150

ir-map-selftest:
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/cases/break_voltage.py --fault column $(IR_SIGNOFF) signoff/$(TOP).toml $(BUILD)/selftest/ir
	@if $(PYTHON) scripts/ir_map.py $(BUILD)/selftest/ir $(BUILD)/final/$(TOP).def $(BUILD)/selftest/ir/ccm.toml \
	  $(BUILD)/selftest/ir/out > $(BUILD)/selftest/ir.out 2>&1; then \
	  cat $(BUILD)/selftest/ir.out; echo "ir_map passed a voltage file without its Voltage column"; exit 1; \
	elif grep -q 'no column Voltage' $(BUILD)/selftest/ir.out; then \
	  cat $(BUILD)/selftest/ir.out; echo "ir_map failed the broken voltage file, as it must"; \
	else \
	  cat $(BUILD)/selftest/ir.out; echo "ir_map failed for another reason"; exit 1; \
	fi

# HAND-OFF
# The hand-off set, all from the frozen database in $(BUILD)/final, is checked and then copied into
# one folder with its manifest. The sign-off verdict in the manifest holds only for the files that
# that run judged.
HANDOFF ?= $(BUILD)/handoff/$(TOP)-1.6
SIGNOFF_REPORT ?= build/signoff-full/report.json
GRADE_SIGNOFF_REPORT ?= build/signoff-150/report.json
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
  $(foreach model,$(MODELS),$(TOP)_$(model).lib) $(VIEW_SDCS) ir_VDD.png ir_VSS.png hotspots.csv
MANIFEST_ARGS = --database $(BUILD)/final/$(TOP).odb --basis def=$(BUILD)/final/$(TOP).def synth=$(BUILD)/synth/$(TOP).v \
  --signoff $(TOP) $(SIGNOFF_REPORT) signoff/$(TOP).toml --signoff $(TOP)_150 $(GRADE_SIGNOFF_REPORT) signoff/$(TOP)_150.toml \
  --tools tools/README.rst
HANDOFF_REQUIRE ?= --require-pass

.PHONY: liberty-check lef-check handoff handoff-selftest

# The chip sizes its clock drivers from the models' clock pin loads.
CLOCK_PIN_LIMIT_FF := 15

liberty-check: lib
	@$(PYTHON) scripts/liberty_check.py --clock-pin-limit-ff $(CLOCK_PIN_LIMIT_FF) \
	  $(foreach corner,$(VIEW_CORNERS),--model func $(corner) $(BUILD)/views/$(TOP)_$(corner).lib $(BUILD)/views/$(TOP)_$(corner)_ports.txt) \
	  $(foreach corner,$(VIEW_CORNERS),--model func_150 $(corner) \
	    $(BUILD)/views/$(TOP)_func_150_$(corner).lib $(BUILD)/views/$(TOP)_func_150_$(corner)_ports.txt) \
	  $(foreach corner,$(SHIFT_CORNERS),--model shift $(corner) \
	    $(BUILD)/views/$(TOP)_shift_$(corner).lib $(BUILD)/views/$(TOP)_shift_$(corner)_ports.txt) \
	  > $(BUILD)/views/liberty_check.txt; status=$$?; cat $(BUILD)/views/liberty_check.txt; exit $$status

lef-check: lef
	$(PYTHON) scripts/lef_pins.py $(BUILD)/views/$(TOP).lef

handoff: gds lef lib netlist spef sdc liberty-check lef-check ir-map
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef) \
	  $(BUILD)/views/$(TOP).lef $(foreach model,$(MODELS),$(BUILD)/views/$(TOP)_$(model).lib) \
	  $(addprefix $(BUILD)/views/,$(VIEW_SDCS)) \
	  $(BUILD)/ir/ir_VDD.png $(BUILD)/ir/ir_VSS.png $(BUILD)/ir/hotspots.csv $(HANDOFF)/
	$(PYTHON) scripts/manifest.py --dir $(HANDOFF) --files $(HANDOFF_FILES) $(MANIFEST_ARGS) $(HANDOFF_REQUIRE) \
	  --out $(HANDOFF)/manifest.txt

# Each hand-off check fails once on a bad input: a Liberty arc moved by 1 ns, the abstract as
# written with its supply pins on every layer, and a hand-off folder without its LEF.
handoff-selftest: lib
	@mkdir -p $(BUILD)/selftest/handoff
	$(PYTHON) tests/cases/break_liberty.py $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/selftest/$(TOP)_slow.lib \
	  > $(BUILD)/selftest/break_liberty.log
	@arc=$$(sed -n 's/^moved arc: \([^ ]*\) .*/\1/p' $(BUILD)/selftest/break_liberty.log); \
	if $(PYTHON) scripts/liberty_check.py --clock-pin-limit-ff $(CLOCK_PIN_LIMIT_FF) --model func slow $(BUILD)/selftest/$(TOP)_slow.lib \
	  $(BUILD)/views/$(TOP)_slow_ports.txt > $(BUILD)/selftest/liberty_check.out; then \
	  cat $(BUILD)/selftest/liberty_check.out; echo "liberty check passed an arc moved by 1 ns"; exit 1; \
	elif [ -n "$$arc" ] && grep -qF "FAIL func slow $$arc: " $(BUILD)/selftest/liberty_check.out; then \
	  grep -F "$$arc" $(BUILD)/selftest/liberty_check.out; echo "liberty check failed the moved arc of $$arc, as it must"; \
	else \
	  cat $(BUILD)/selftest/liberty_check.out; echo "liberty check failed for another reason"; exit 1; \
	fi
	@if $(PYTHON) scripts/lef_pins.py $(BUILD)/views/$(TOP)_abstract.lef > $(BUILD)/selftest/lef_pins.out; then \
	  cat $(BUILD)/selftest/lef_pins.out; echo "LEF check passed supply pins on Metal5"; exit 1; \
	elif grep -q '^FAIL VDD: pin shapes on .*Metal5' $(BUILD)/selftest/lef_pins.out; then \
	  grep '^FAIL' $(BUILD)/selftest/lef_pins.out; echo "LEF check failed the unprocessed abstract, as it must"; \
	else \
	  cat $(BUILD)/selftest/lef_pins.out; echo "LEF check failed for another reason"; exit 1; \
	fi
	@rm -rf $(BUILD)/selftest/handoff && mkdir -p $(BUILD)/selftest/handoff && \
	cp $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/selftest/handoff/; \
	if $(PYTHON) scripts/manifest.py --dir $(BUILD)/selftest/handoff --files $(TOP)_slow.lib $(TOP).lef $(MANIFEST_ARGS) \
	  --out $(BUILD)/selftest/handoff/manifest.txt > $(BUILD)/selftest/manifest.out; then \
	  cat $(BUILD)/selftest/manifest.out; echo "manifest passed a hand-off without its LEF"; exit 1; \
	elif grep -q '^FAIL missing in .*: $(TOP).lef' $(BUILD)/selftest/manifest.out; then \
	  cat $(BUILD)/selftest/manifest.out; echo "manifest failed the hand-off without its LEF, as it must"; \
	else \
	  cat $(BUILD)/selftest/manifest.out; echo "manifest failed for another reason"; exit 1; \
	fi

# FORMAL PROOFS
# Invariants that show the bench's three surviving mutants to change no output. Each job also
# has a task that drops one premise and must fail; sby passes a job only when both come out so.
FORMAL_JOBS := solver_result smoother_flag state_capture frontend_tile coef_lines
.PHONY: formal

formal:
	@mkdir -p build/formal
	@for job in $(FORMAL_JOBS); do \
	  if sby -f --prefix build/formal/$$job tests/formal/$$job.sby > build/formal/$$job.log 2>&1; then \
	    echo "PASS  $$job"; \
	  else \
	    tail -n 15 build/formal/$$job.log; echo "FAIL  $$job, see build/formal/$$job.log"; exit 1; \
	  fi; \
	done

# PROJECT CHECKS
# Scan shift, four-state reset and clock tree figures. They read what the flow has left in
# $(BUILD) and never rebuild it, so a missing or stale input shows as a failure, not a pass.
CHECKS := build/checks
CELL_LIB := $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 256x64_c2_bm_bist.v 256x48_c2_bm_bist.v)
RTL_MODELS := tb/cells/sg13g2_slgcp_1.sv $(SRAM_MODELS)
GATE_MODELS := $(CHECKS)/cells.v $(RTL_MODELS)
LAYOUT_DBS = $(foreach stage,$(1),$(wildcard $(BUILD)/$(stage)/$(TOP).odb))
SCAN_DB ?= $(firstword $(call LAYOUT_DBS,final route cts detail))
CLOCK_DB ?= $(firstword $(call LAYOUT_DBS,final route cts))

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest clock-report clock-report-selftest clock-causes

# Liberty leaves the clock gate without a function, so its model comes from tb/cells.
$(CHECKS)/cells.v: $(CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

$(CHECKS)/scan/$(TOP).v: $(SCAN_DB)
	@mkdir -p $(@D)
	@test -f "$<" || { echo "no layout database in $(BUILD)"; exit 1; }
	CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) scripts/netlist.tcl > $(@D)/netlist.log 2>&1

scan-shift: $(CHECKS)/cells.v $(CHECKS)/scan/$(TOP).v
	@test -f "$(SCAN_DB)" || { echo "no layout database in $(BUILD)"; exit 1; }
	@echo "scan shift on $(SCAN_DB)"
	$(PYTHON) scripts/scan_shift.py --chains $(BUILD)/stitch/chains.rpt --files $(CHECKS)/scan/files.f \
	  --log $(CHECKS)/scan/sim.log $(GATE_MODELS) $(CHECKS)/scan/$(TOP).v tb/scan/scan_shift_tb.sv \
	  --sim $(call sim_check,scan_shift_tb,$(CHECKS)/scan/files.f)

scan-shift-selftest: $(CHECKS)/cells.v $(CHECKS)/scan/$(TOP).v
	@mkdir -p $(CHECKS)/selftest
	$(PYTHON) tests/cases/break_chain.py $(CHECKS)/scan/$(TOP).v $(CHECKS)/selftest/broken_chain.v
	@if $(PYTHON) scripts/scan_shift.py --chains $(BUILD)/stitch/chains.rpt --files $(CHECKS)/selftest/scan.f \
	  --log $(CHECKS)/selftest/scan.log $(GATE_MODELS) $(CHECKS)/selftest/broken_chain.v tb/scan/scan_shift_tb.sv \
	  --sim $(call sim_check,scan_shift_tb,$(CHECKS)/selftest/scan.f) > $(CHECKS)/selftest/scan.out; then \
	  cat $(CHECKS)/selftest/scan.out; echo "scan shift passed a broken chain"; exit 1; \
	elif grep -q 'bits wrong at scan_out' $(CHECKS)/selftest/scan.out; then \
	  grep '^FAIL' $(CHECKS)/selftest/scan.out; echo "scan shift failed the broken chain, as it must"; \
	else \
	  cat $(CHECKS)/selftest/scan.out; echo "scan shift failed for another reason"; exit 1; \
	fi

# The RTL and the synthesized netlist run the same traffic.
xcheck: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(SOURCES) $(RTL_MODELS) tb/xcheck/xcheck_tb.sv > $(CHECKS)/xcheck/rtl.f
	@printf '%s\n' $(GATE_MODELS) $(BUILD)/synth/$(TOP).v tb/xcheck/xcheck_tb.sv > $(CHECKS)/xcheck/netlist.f
	@failed=0; \
	for run in rtl netlist; do \
	  log=$(CHECKS)/xcheck/$$run.log; \
	  if $(call sim_check,xcheck_tb,$(CHECKS)/xcheck/$$run.f) > $$log 2>&1 && grep -q '^XCHECK PASS$$' $$log; then \
	    grep '^XCHECK' $$log | sed "s/^XCHECK/$$run:/"; \
	  else \
	    grep '^XCHECK' $$log | sed "s/^XCHECK/$$run:/" || tail -n 20 $$log; \
	    echo "$$run: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

xcheck-selftest:
	@mkdir -p $(CHECKS)/selftest/rtl
	$(PYTHON) tests/cases/drop_reset.py $(CHECKS)/selftest/rtl $(SOURCES) > $(CHECKS)/selftest/xcheck.f
	@printf '%s\n' $(RTL_MODELS) tb/xcheck/xcheck_tb.sv >> $(CHECKS)/selftest/xcheck.f
	@if $(call sim_check,xcheck_tb,$(CHECKS)/selftest/xcheck.f) > $(CHECKS)/selftest/xcheck.log 2>&1; then \
	  echo "xcheck passed an RTL without the reset of m_axis_tvalid"; exit 1; \
	elif grep -q '^XCHECK m_axis_tvalid: .* unknown, first' $(CHECKS)/selftest/xcheck.log; then \
	  grep '^XCHECK m_axis_tvalid' $(CHECKS)/selftest/xcheck.log; \
	  echo "xcheck failed the RTL without the reset of m_axis_tvalid, as it must"; \
	else \
	  tail -n 20 $(CHECKS)/selftest/xcheck.log; echo "xcheck failed for another reason"; exit 1; \
	fi

# One layout session a corner.
clock-report:
	@test -f "$(CLOCK_DB)" || { echo "no database after the clock tree in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS)/clock
	@failed=0; \
	for corner in slow typ fast; do \
	  rm -f $(CHECKS)/clock/$$corner.rpt; \
	  spef=$(dir $(CLOCK_DB))$(TOP)_$$corner.spef; [ -f $$spef ] || spef=""; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CHECKS)/clock/$$corner.rpt \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock/$$corner.log 2>&1 || failed=1; \
	  cat $(CHECKS)/clock/$$corner.rpt 2>/dev/null || tail -n 20 $(CHECKS)/clock/$$corner.log; \
	done; \
	if [ $$failed = 0 ]; then echo "clock-report: PASS"; else echo "clock-report: FAIL, see $(CHECKS)/clock"; fi; \
	exit $$failed

# Where the arrivals spread: each clk_pix sink and tree net of the routed layout at every corner,
# beside the same tree on estimated wires after the clock tree stage. Each SRAM clock pin is set
# against the registers that launch into it and capture from it in sram_clock.rpt.
CAUSES := $(CHECKS)/clock/causes
clock-causes:
	@test -f "$(CLOCK_DB)" || { echo "no database after the clock tree in $(BUILD)"; exit 1; }
	@test -f "$(BUILD)/cts/$(TOP).odb" || { echo "no clock tree stage in $(BUILD)"; exit 1; }
	@mkdir -p $(CAUSES)
	@rm -f $(CAUSES)/sram_clock.rpt
	@for corner in slow typ fast; do \
	  spef=$(dir $(CLOCK_DB))$(TOP)_$$corner.spef; [ -f $$spef ] || { echo "no $$spef"; exit 1; }; \
	  CLOCK_CORNER=$$corner CLOCK_NAME=clk_pix CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_SINKS=$(CAUSES)/routed_$${corner}_sinks.csv CLOCK_NETS=$(CAUSES)/routed_$${corner}_nets.csv \
	    CLOCK_NEIGHBOURS=$(CAUSES)/routed_$${corner}_sram_neighbours.csv \
	    $(PNR_RUN) scripts/clock_sinks.tcl > $(CAUSES)/routed_$$corner.log 2>&1 || { tail -n 5 $(CAUSES)/routed_$$corner.log; exit 1; }; \
	  CLOCK_CORNER=$$corner CLOCK_NAME=clk_pix CLOCK_DB=$(BUILD)/cts/$(TOP).odb CLOCK_SPEF= CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_SINKS=$(CAUSES)/tree_$${corner}_sinks.csv CLOCK_NETS=$(CAUSES)/tree_$${corner}_nets.csv CLOCK_NEIGHBOURS= \
	    $(PNR_RUN) scripts/clock_sinks.tcl > $(CAUSES)/tree_$$corner.log 2>&1 || { tail -n 5 $(CAUSES)/tree_$$corner.log; exit 1; }; \
	  echo "corner $$corner" > $(CAUSES)/$$corner.rpt; \
	  $(PYTHON) scripts/clock_analysis.py --sinks $(CAUSES)/routed_$${corner}_sinks.csv --nets $(CAUSES)/routed_$${corner}_nets.csv \
	    --tree-nets $(CAUSES)/tree_$${corner}_nets.csv --def $(dir $(CLOCK_DB))$(TOP).def \
	    --neighbours $(CAUSES)/routed_$${corner}_sram_neighbours.csv --corner $$corner --sram-report $(CAUSES)/sram_clock.rpt \
	    >> $(CAUSES)/$$corner.rpt || exit 1; \
	  cat $(CAUSES)/$$corner.rpt; \
	done

# The SRAM neighbours are checked twice: the sinks session on a macro whose outputs were cut,
# and the report on neighbours that lack one macro.
SRAM_SELFTEST := $(CHECKS)/selftest/sram
SRAM_SINKS = CLOCK_CORNER=slow CLOCK_NAME=clk_pix CLOCK_SPEF= CLOCK_SDC=$(FUNC_SDC) \
  CLOCK_SINKS=$(SRAM_SELFTEST)/$(1)_sinks.csv CLOCK_NETS=$(SRAM_SELFTEST)/$(1)_nets.csv \
  CLOCK_NEIGHBOURS=$(SRAM_SELFTEST)/$(1)_neighbours.csv $(PNR_RUN) scripts/clock_sinks.tcl
clock-report-selftest:
	@test -f "$(CLOCK_DB)" || { echo "no database after the clock tree in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS)/selftest
	CHECK_DB=$(CLOCK_DB) CHECK_BROKEN_DB=$(CHECKS)/selftest/clock.odb $(PNR_RUN) tests/cases/delay_clock.tcl \
	  > $(CHECKS)/selftest/delay_clock.log 2>&1
	@register=$$(sed -n 's/^delayed register: //p' $(CHECKS)/selftest/delay_clock.log); \
	if CLOCK_CORNER=slow CLOCK_DB=$(CHECKS)/selftest/clock.odb CLOCK_SDC=$(FUNC_SDC) \
	  CLOCK_REPORT=$(CHECKS)/selftest/clock.rpt $(PNR_RUN) scripts/clock_tree.tcl > $(CHECKS)/selftest/clock.log 2>&1; then \
	  cat $(CHECKS)/selftest/clock.rpt; echo "clock-report passed a register delayed by eight cells"; exit 1; \
	elif [ -n "$$register" ] && grep -qF "last   $$register/CLK" $(CHECKS)/selftest/clock.rpt; then \
	  cat $(CHECKS)/selftest/clock.rpt; echo "clock-report failed the delayed register $$register, as it must"; \
	else \
	  tail -n 20 $(CHECKS)/selftest/clock.log; echo "clock-report failed for another reason"; exit 1; \
	fi
	@mkdir -p $(SRAM_SELFTEST)
	CHECK_DB=$(CLOCK_DB) CHECK_BROKEN_DB=$(SRAM_SELFTEST)/cut.odb $(PNR_RUN) tests/cases/cut_sram_outputs.tcl \
	  > $(SRAM_SELFTEST)/cut_sram_outputs.log 2>&1
	@macro=$$(sed -n 's/^cut macro: \([^ ]*\).*/\1/p' $(SRAM_SELFTEST)/cut_sram_outputs.log); \
	if CLOCK_DB=$(SRAM_SELFTEST)/cut.odb $(call SRAM_SINKS,cut) > $(SRAM_SELFTEST)/cut.log 2>&1; then \
	  tail -n 1 $(SRAM_SELFTEST)/cut.log; echo "clock sinks passed a macro without capturing registers"; exit 1; \
	elif [ -n "$$macro" ] && grep -qF "macro $$macro has no capture registers" $(SRAM_SELFTEST)/cut.log; then \
	  grep -F "macro $$macro has no capture registers" $(SRAM_SELFTEST)/cut.log; \
	  echo "clock sinks failed the macro $$macro without capturing registers, as it must"; \
	else \
	  tail -n 20 $(SRAM_SELFTEST)/cut.log; echo "clock sinks failed for another reason"; exit 1; \
	fi
	CLOCK_DB=$(CLOCK_DB) $(call SRAM_SINKS,routed) > $(SRAM_SELFTEST)/routed.log 2>&1 || { tail -n 20 $(SRAM_SELFTEST)/routed.log; exit 1; }
	$(PYTHON) tests/cases/drop_macro.py $(SRAM_SELFTEST)/routed_neighbours.csv $(SRAM_SELFTEST)/dropped_neighbours.csv \
	  > $(SRAM_SELFTEST)/drop_macro.log
	@macro=$$(sed -n 's/^dropped macro: \([^ ]*\).*/\1/p' $(SRAM_SELFTEST)/drop_macro.log); \
	if $(PYTHON) scripts/clock_analysis.py --sinks $(SRAM_SELFTEST)/routed_sinks.csv --nets $(SRAM_SELFTEST)/routed_nets.csv \
	  --neighbours $(SRAM_SELFTEST)/dropped_neighbours.csv --corner slow > $(SRAM_SELFTEST)/dropped.out 2>&1; then \
	  tail -n 20 $(SRAM_SELFTEST)/dropped.out; echo "clock analysis passed neighbours without macro $$macro"; exit 1; \
	elif [ -n "$$macro" ] && grep -qF "macro $$macro has no launch registers" $(SRAM_SELFTEST)/dropped.out; then \
	  cat $(SRAM_SELFTEST)/dropped.out; echo "clock analysis failed the neighbours without macro $$macro, as it must"; \
	else \
	  tail -n 20 $(SRAM_SELFTEST)/dropped.out; echo "clock analysis failed for another reason"; exit 1; \
	fi

# CROSSING BUS
# Both clk_fab banks of the crossing bus against their core edges, and the routed wire between
# each bank and its pins, on the final DEF. The setup, hold and clock-to-output figures of the
# hand-off views are printed beside them for information.
CROSSING_DEF ?= $(BUILD)/final/$(TOP).def
CROSSING_LIB_SLOW ?= $(BUILD)/views/$(TOP)_slow.lib
CROSSING_LIB_FAST ?= $(BUILD)/views/$(TOP)_fast.lib
CROSSING_DIR := $(CHECKS)/crossing
CROSSING_ARGS = --lef $(VIEWS)/lef/sg13g2_stdcell.lef --tech-lef $(VIEWS)/lef/sg13g2_tech.lef \
  --cell-lib $(CELL_LIB) --settings flow/settings.tcl --sdc $(FUNC_SDC) \
  --lib-slow $(CROSSING_LIB_SLOW) --lib-fast $(CROSSING_LIB_FAST)
.PHONY: crossing-report crossing-report-selftest

crossing-report:
	@test -f "$(CROSSING_DEF)" || { echo "no final layout in $(BUILD)"; exit 1; }
	@mkdir -p $(CROSSING_DIR)
	$(PYTHON) scripts/crossing_report.py --def $(CROSSING_DEF) $(CROSSING_ARGS) \
	  --report $(CROSSING_DIR)/crossing.rpt --csv $(CROSSING_DIR)/crossing.csv

# The stage-1 flop nearest the west edge moved to the core centre, away from its routed D wire,
# then the stage-2 flop of bit 0 taken out of the DEF.
crossing-report-selftest:
	@test -f "$(CROSSING_DEF)" || { echo "no final layout in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS)/selftest
	$(PYTHON) tests/cases/move_crossing_flop.py $(CROSSING_DEF) $(CHECKS)/selftest/crossing_moved.def \
	  > $(CHECKS)/selftest/move_crossing_flop.log
	@flop=$$(sed -n 's/^moved flop: \([^ ]*\) .*/\1/p' $(CHECKS)/selftest/move_crossing_flop.log); \
	out=$(CHECKS)/selftest/crossing_moved.out; \
	if $(PYTHON) scripts/crossing_report.py --def $(CHECKS)/selftest/crossing_moved.def $(CROSSING_ARGS) \
	  --report $(CHECKS)/selftest/crossing_moved.rpt --csv $(CHECKS)/selftest/crossing_moved.csv > $$out; then \
	  cat $$out; echo "crossing-report passed a stage-1 flop at the core centre"; exit 1; \
	elif [ -n "$$flop" ] && [ "$$(grep -c '^FAIL stage 1 placement: ' $$out)" = 1 ] && \
	  grep -qF "FAIL stage 1 placement: $$flop extends to " $$out && \
	  grep '^FAIL input path: ' $$out | grep -qF "has no wire on the shapes of $$flop/D"; then \
	  grep -F "FAIL stage 1 placement: " $$out; grep '^FAIL input path: ' $$out; \
	  echo "crossing-report failed the moved flop $$flop, as it must"; \
	else \
	  grep '^FAIL\|^crossing:' $$out | tail -n 20; echo "crossing-report failed for another reason"; exit 1; \
	fi
	$(PYTHON) tests/cases/drop_crossing_flop.py $(CROSSING_DEF) $(CHECKS)/selftest/crossing_dropped.def \
	  > $(CHECKS)/selftest/drop_crossing_flop.log
	@flop=$$(sed -n 's/^dropped flop: \([^ ]*\) .*/\1/p' $(CHECKS)/selftest/drop_crossing_flop.log); \
	out=$(CHECKS)/selftest/crossing_dropped.out; \
	if $(PYTHON) scripts/crossing_report.py --def $(CHECKS)/selftest/crossing_dropped.def $(CROSSING_ARGS) \
	  --report $(CHECKS)/selftest/crossing_dropped.rpt --csv $(CHECKS)/selftest/crossing_dropped.csv > $$out; then \
	  cat $$out; echo "crossing-report passed a stage-2 bank without $$flop"; exit 1; \
	elif [ -n "$$flop" ] && grep -qF "FAIL stage 2 bank: 135 flops, not 136, missing $$flop" $$out; then \
	  grep '^FAIL stage 2 bank' $$out; echo "crossing-report failed the bank without $$flop, as it must"; \
	else \
	  grep '^FAIL\|^crossing:' $$out | tail -n 20; echo "crossing-report failed for another reason"; exit 1; \
	fi

# POWER
# Power of the final layout at the typical corner, with the activity of a bench run on the routed
# netlist. The virus run over its load window checks the method against the sign-off figure.
POWER_ARGS = --pnr "$(PNR_RUN)" --threads $(FLOW_THREADS)
STREAM_FLOW_NS ?= --from-ns 207078 --to-ns 391399
.PHONY: stream-power virus-power power-selftest

stream-power: $(CHECKS)/cells.v $(SRAM_LIBS)
	$(PYTHON) scripts/power_activity.py stream $(POWER_ARGS)
	$(PYTHON) scripts/power_activity.py stream --name stream_frames $(STREAM_FLOW_NS) $(POWER_ARGS)

virus-power: $(CHECKS)/cells.v $(SRAM_LIBS)
	$(PYTHON) scripts/power_activity.py virus --from-ns 244406 --to-ns 336664 $(POWER_ARGS)

power-selftest: $(CHECKS)/cells.v $(SRAM_LIBS)
	@mkdir -p build/power
	@if $(PYTHON) scripts/power_activity.py virus --name selftest --scope ccm_tb --from-ns 244406 --to-ns 336664 \
	  $(POWER_ARGS) > build/power/selftest.out; then \
	  cat build/power/selftest.out; echo "power passed a SAIF read at the wrong scope"; exit 1; \
	elif grep -q '^power: FAIL, only .* of the pins are annotated' build/power/selftest.out; then \
	  tail -n 1 build/power/selftest.out; echo "power failed the wrong scope, as it must"; \
	else \
	  cat build/power/selftest.out; echo "power failed for another reason"; exit 1; fi

# BENCH IN THE SIMULATOR
# The sign-off command runs the bench in Verilator; these targets run the same runs in the simulator.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_DIR := build/bench-sim
BENCH_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench

$(BENCH_DIR)/bench.f: design.json
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(SOURCES) $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/cells/sg13g2_slgcp_1.sv tb/ccm_tb.sv > $@

bench: $(BENCH_DIR)/bench.f
	@for run in $(BENCH_RUNS); do \
	  $(call sim_check,ccm_tb,$(BENCH_DIR)/bench.f) +test=$$run +period_ns=7.5 > $(BENCH_DIR)/$$run.log 2>&1; \
	  tail -n 1 $(BENCH_DIR)/$$run.log | grep -q '^BENCH PASS' && echo "PASS  $$run" || { echo "FAIL  $$run"; exit 1; }; \
	done

# HOLD CELLS
# Hold cells of the final layout by the pins that they feed, and the clock tree distance of the
# scan pairs that needed them, at the fast corner.
HOLD_DB ?= $(BUILD)/final/$(TOP).odb
HOLD_SPEF ?= $(BUILD)/final/$(TOP)_fast.spef
HOLD_DIR ?= $(CHECKS)/hold
.PHONY: hold-report hold-report-selftest

hold-report:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold.rpt
	@CHECK_DB=$(HOLD_DB) CHECK_SPEF=$(HOLD_SPEF) CHECK_REPORT=$(HOLD_DIR)/hold.rpt \
	  $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold.log 2>&1; status=$$?; \
	cat $(HOLD_DIR)/hold.rpt 2>/dev/null || tail -n 20 $(HOLD_DIR)/hold.log; \
	grep '^hold buffers:' $(HOLD_DIR)/hold.log || echo "hold buffers: FAIL, see $(HOLD_DIR)/hold.log"; \
	exit $$status

# One hold cell cut off from its loads, then the parasitics missing.
hold-report-selftest:
	@test -f "$(HOLD_DB)" || { echo "no final database in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS)/selftest
	CHECK_DB=$(HOLD_DB) CHECK_BROKEN_DB=$(CHECKS)/selftest/hold.odb $(PNR_RUN) tests/cases/cut_hold.tcl \
	  > $(CHECKS)/selftest/cut_hold.log 2>&1
	@cell=$$(sed -n 's/^cut hold cell: //p' $(CHECKS)/selftest/cut_hold.log); \
	if CHECK_DB=$(CHECKS)/selftest/hold.odb CHECK_SPEF=$(HOLD_SPEF) CHECK_REPORT=$(CHECKS)/selftest/hold.rpt \
	  $(PNR_RUN) scripts/hold_buffers.tcl > $(CHECKS)/selftest/hold.log 2>&1; then \
	  cat $(CHECKS)/selftest/hold.rpt; echo "hold-report passed a hold cell that feeds nothing"; exit 1; \
	elif [ -n "$$cell" ] && grep -q "^hold buffers: FAIL, $$cell reaches no pin" $(CHECKS)/selftest/hold.log; then \
	  grep '^hold buffers:' $(CHECKS)/selftest/hold.log; echo "hold-report failed the cut hold cell $$cell, as it must"; \
	else \
	  tail -n 20 $(CHECKS)/selftest/hold.log; echo "hold-report failed for another reason"; exit 1; \
	fi
	@rm -f $(CHECKS)/selftest/missing.spef; \
	if CHECK_DB=$(HOLD_DB) CHECK_SPEF=$(CHECKS)/selftest/missing.spef CHECK_REPORT=$(CHECKS)/selftest/hold.rpt \
	  $(PNR_RUN) scripts/hold_buffers.tcl > $(CHECKS)/selftest/hold_spef.log 2>&1; then \
	  cat $(CHECKS)/selftest/hold.rpt; echo "hold-report passed a database without parasitics"; exit 1; \
	elif grep -q '^hold buffers: FAIL, no parasitics' $(CHECKS)/selftest/hold_spef.log; then \
	  grep '^hold buffers:' $(CHECKS)/selftest/hold_spef.log; echo "hold-report failed the missing parasitics, as it must"; \
	else \
	  tail -n 20 $(CHECKS)/selftest/hold_spef.log; echo "hold-report failed for another reason"; exit 1; \
	fi

# SCAN CHAIN ENDS
# The path from each chain's last flop to its scan_out pin and from scan_in to the first flop,
# beside the chain's own links, in shift: setup at the slow corner, hold at the fast one.
CHAINS_DB ?= $(BUILD)/final/$(TOP).odb
CHAINS_DIR ?= $(CHECKS)/chains
.PHONY: chain-ends chain-ends-selftest

chain-ends:
	@mkdir -p $(CHAINS_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  rm -f $(CHAINS_DIR)/$$corner.rpt; \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHAINS_DB) CHECK_SPEF=$(dir $(CHAINS_DB))$(TOP)_$$corner.spef \
	    CHECK_CHAINS=$(BUILD)/cts/chains.rpt CHECK_SDC=$(SHIFT_SDC) CHECK_REPORT=$(CHAINS_DIR)/$$corner.rpt \
	    $(PNR_RUN) scripts/chain_ends.tcl > $(CHAINS_DIR)/$$corner.log 2>&1 || failed=1; \
	  cat $(CHAINS_DIR)/$$corner.rpt 2>/dev/null; \
	  grep '^chain ends:' $(CHAINS_DIR)/$$corner.log || \
	    { tail -n 20 $(CHAINS_DIR)/$$corner.log; echo "chain ends: FAIL, see $(CHAINS_DIR)/$$corner.log"; failed=1; }; \
	done; \
	exit $$failed

# The report on a database whose parasitics are missing must fail, not print a partial table.
chain-ends-selftest:
	@test -f "$(CHAINS_DB)" || { echo "no final database in $(BUILD)"; exit 1; }
	@mkdir -p $(CHECKS)/selftest
	@rm -f $(CHECKS)/selftest/missing.spef; \
	if CHECK_CORNER=slow CHECK_DB=$(CHAINS_DB) CHECK_SPEF=$(CHECKS)/selftest/missing.spef CHECK_CHAINS=$(BUILD)/cts/chains.rpt \
	  CHECK_SDC=$(SHIFT_SDC) CHECK_REPORT=$(CHECKS)/selftest/chains.rpt $(PNR_RUN) scripts/chain_ends.tcl \
	  > $(CHECKS)/selftest/chains.log 2>&1; then \
	  echo "chain-ends passed a database without parasitics"; exit 1; \
	elif grep -q '^chain ends: FAIL, no parasitics' $(CHECKS)/selftest/chains.log; then \
	  grep '^chain ends:' $(CHECKS)/selftest/chains.log; echo "chain-ends failed the missing parasitics, as it must"; \
	else \
	  tail -n 20 $(CHECKS)/selftest/chains.log; echo "chain-ends failed for another reason"; exit 1; \
	fi

# SLACK CORRELATION
# Every endpoint's worst setup and hold slack on the final database, with the flow's nominal
# extraction and with its scaled corner copy, beside the slack of a whole sign-off run, by
# endpoint class, at both periods: the functional mode at 133 MHz against the specification's
# run and at 150 MHz against the grade's, shift against each. The typical copy of the extraction
# is the nominal one (scale 1.0), and unlike the routing stage's own file it follows the final
# database through an ECO. At the slow corner of each functional mode the worst sign-off setup
# endpoints of every class are traced to the parts of their paths in both extractions.
SIGNOFF_OUT ?= build/signoff-150
SIGNOFF_SPEC_OUT ?= build/signoff-full
CORRELATION_DB ?= $(BUILD)/final/$(TOP).odb
CORRELATION_DIR ?= $(CHECKS)/correlation
CORRELATION_RUNS := func_150:slow func_150:fast shift:slow shift:fast
CORRELATION_SPEC_RUNS := func:slow func:fast shift:slow shift:fast
CORRELATION_ARGS = --tables $(CORRELATION_DIR) --settings flow/settings.tcl --runs $(CORRELATION_RUNS)
CORRELATION_SPEC_ARGS = --tables $(CORRELATION_DIR) --settings flow/settings.tcl --runs $(CORRELATION_SPEC_RUNS)
.PHONY: slack-correlation slack-correlation-selftest

slack-correlation: $(SRAM_LIBS)
	@test -f "$(CORRELATION_DB)" || { echo "no final database in $(BUILD)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	@for run in func_150:slow:$(SIGNOFF_OUT) func_150:fast: func:slow:$(SIGNOFF_SPEC_OUT) func:fast: shift:slow: shift:fast:; do \
	  set -- $$(echo $$run | tr : ' '); \
	  trace=; \
	  if [ -n "$$3" ]; then \
	    trace=$(CORRELATION_DIR)/$${1}_$${2}_trace.txt; \
	    $(PYTHON) scripts/slack_correlation.py --signoff $$3 --tables $(CORRELATION_DIR) --settings flow/settings.tcl \
	      --runs $$1:$$2 --trace $$trace || exit 1; \
	  fi; \
	  for parasitics in nominal scaled; do \
	    spef=$(dir $(CORRELATION_DB))$(TOP)_$$2.spef; \
	    if [ $$parasitics = nominal ]; then spef=$(dir $(CORRELATION_DB))$(TOP)_typ.spef; fi; \
	    table=$(CORRELATION_DIR)/$${1}_$${2}_$$parasitics; \
	    rm -f $$table.tsv $${table}_paths.tsv; start=$$(date +%s); \
	    if env $${trace:+CHECK_TRACE=$$trace} CHECK_MODE=$$1 CHECK_CORNER=$$2 CHECK_DB=$(CORRELATION_DB) CHECK_SPEF=$$spef \
	      CHECK_TABLE=$$table.tsv $(PNR_RUN) scripts/slack_correlation.tcl > $$table.log 2>&1 && grep -q '^slack table: PASS' $$table.log; then \
	      echo "$$(grep '^slack table:' $$table.log) in $$(($$(date +%s) - $$start)) s"; \
	    else \
	      grep '^slack table:' $$table.log || tail -n 20 $$table.log; echo "slack table: FAIL, see $$table.log"; exit 1; \
	    fi; \
	  done; \
	done
	$(PYTHON) scripts/slack_correlation.py --signoff $(SIGNOFF_SPEC_OUT) $(CORRELATION_SPEC_ARGS) \
	  --report $(CORRELATION_DIR)/correlation_133.rpt --csv $(CORRELATION_DIR)/correlation_133.csv
	$(PYTHON) scripts/slack_correlation.py --signoff $(SIGNOFF_OUT) $(CORRELATION_ARGS) \
	  --report $(CORRELATION_DIR)/correlation_150.rpt --csv $(CORRELATION_DIR)/correlation_150.csv

# One slack row of sign-off's table cut short, then a corner without slack rows, each against
# the flow tables of the last slack-correlation run, and last a traced endpoint whose path row
# is taken out of the nominal table.
slack-correlation-selftest:
	@for run in $(CORRELATION_RUNS); do for parasitics in nominal scaled; do \
	  table=$(CORRELATION_DIR)/$$(echo $$run | tr : _)_$$parasitics.tsv; \
	  test -f $$table || { echo "no $$table, run make slack-correlation first"; exit 1; }; \
	done; done
	@mkdir -p $(CHECKS)/selftest
	$(PYTHON) tests/cases/break_slack_table.py --fault garble $(SIGNOFF_OUT) $(CHECKS)/selftest/slack_garbled \
	  > $(CHECKS)/selftest/break_slack_garbled.log
	@line=$$(sed -n 's/^garbled line: //p' $(CHECKS)/selftest/break_slack_garbled.log); \
	out=$(CHECKS)/selftest/slack_garbled.out; \
	if $(PYTHON) scripts/slack_correlation.py --signoff $(CHECKS)/selftest/slack_garbled $(CORRELATION_ARGS) \
	  --report $(CHECKS)/selftest/slack_garbled.rpt --csv $(CHECKS)/selftest/slack_garbled.csv > $$out; then \
	  tail -n 1 $$out; echo "slack-correlation passed a garbled sign-off slack row"; exit 1; \
	elif [ -n "$$line" ] && grep -qF "slack correlation: FAIL, $$line: unparsed line" $$out; then \
	  cat $$out; echo "slack-correlation failed the garbled row at $$line, as it must"; \
	else \
	  cat $$out; echo "slack-correlation failed for another reason"; exit 1; \
	fi
	$(PYTHON) tests/cases/break_slack_table.py --fault drop $(SIGNOFF_OUT) $(CHECKS)/selftest/slack_dropped \
	  > $(CHECKS)/selftest/break_slack_dropped.log
	@table=$$(sed -n 's/^dropped slack rows: //p' $(CHECKS)/selftest/break_slack_dropped.log); \
	out=$(CHECKS)/selftest/slack_dropped.out; \
	if $(PYTHON) scripts/slack_correlation.py --signoff $(CHECKS)/selftest/slack_dropped $(CORRELATION_ARGS) \
	  --report $(CHECKS)/selftest/slack_dropped.rpt --csv $(CHECKS)/selftest/slack_dropped.csv > $$out; then \
	  tail -n 1 $$out; echo "slack-correlation passed a corner without slack rows"; exit 1; \
	elif [ -n "$$table" ] && grep -qF "slack correlation: FAIL, $$table: no slack rows" $$out; then \
	  cat $$out; echo "slack-correlation failed the corner without slack rows, as it must"; \
	else \
	  cat $$out; echo "slack-correlation failed for another reason"; exit 1; \
	fi
	$(PYTHON) tests/cases/break_slack_table.py --fault worst $(SIGNOFF_OUT) $(CHECKS)/selftest/slack_worst \
	  > $(CHECKS)/selftest/break_slack_worst.log
	@table=$$(sed -n 's/^moved worst setup record: //p' $(CHECKS)/selftest/break_slack_worst.log); \
	out=$(CHECKS)/selftest/slack_worst.out; \
	if $(PYTHON) scripts/slack_correlation.py --signoff $(CHECKS)/selftest/slack_worst $(CORRELATION_ARGS) \
	  --report $(CHECKS)/selftest/slack_worst.rpt --csv $(CHECKS)/selftest/slack_worst.csv > $$out; then \
	  tail -n 1 $$out; echo "slack-correlation passed a worst record 0.01 ns off its rows"; exit 1; \
	elif [ -n "$$table" ] && grep -qF "slack correlation: FAIL, $$table: worst setup record" $$out; then \
	  cat $$out; echo "slack-correlation failed the worst record off its rows, as it must"; \
	else \
	  cat $$out; echo "slack-correlation failed for another reason"; exit 1; \
	fi
	@rm -rf $(CHECKS)/selftest/untraced; mkdir -p $(CHECKS)/selftest/untraced; \
	cp $(CORRELATION_DIR)/*.tsv $(CHECKS)/selftest/untraced/; \
	sed -i 2d $(CHECKS)/selftest/untraced/func_150_slow_nominal_paths.tsv; \
	out=$(CHECKS)/selftest/untraced.out; \
	if $(PYTHON) scripts/slack_correlation.py --signoff $(SIGNOFF_OUT) --tables $(CHECKS)/selftest/untraced --settings flow/settings.tcl \
	  --runs $(CORRELATION_RUNS) --report $(CHECKS)/selftest/untraced.rpt --csv $(CHECKS)/selftest/untraced.csv > $$out; then \
	  tail -n 1 $$out; echo "slack-correlation passed a traced endpoint without its path"; exit 1; \
	elif grep -q "slack correlation: FAIL, func_150 slow: .* has no traced path in the nominal table" $$out; then \
	  cat $$out; echo "slack-correlation failed the traced endpoint without its path, as it must"; \
	else \
	  cat $$out; echo "slack-correlation failed for another reason"; exit 1; \
	fi

# WIRE LOAD
# The worst setup paths of each endpoint class, their stages' load split into pin and wire
# capacitance, and each path timed again through the same pins with pin loads alone. By default
# the final database with its slow extraction at 150 MHz; WIRE_LOAD_WIRES=global_route on a tree
# stage database gives the global route stage's estimate before repair. The self-test takes one
# path out of the pin-load table, which must fail.
WIRE_LOAD_DB ?= $(BUILD)/final/$(TOP).odb
WIRE_LOAD_SDC ?= $(GRADE_SDC)
WIRE_LOAD_WIRES ?= $(BUILD)/final/$(TOP)_slow.spef
WIRE_LOAD_DIR ?= $(CHECKS)/wire_load
WIRE_LOAD_TITLE ?= Wire load on the worst setup paths, $(WIRE_LOAD_DB) with $(notdir $(WIRE_LOAD_WIRES)), $(notdir $(WIRE_LOAD_SDC))
.PHONY: wire-load wire-load-selftest

wire-load: $(SRAM_LIBS)
	@mkdir -p $(WIRE_LOAD_DIR)
	@rm -f $(WIRE_LOAD_DIR)/paths.tsv $(WIRE_LOAD_DIR)/stages.tsv $(WIRE_LOAD_DIR)/pins.tsv
	@export LOAD_DB=$(WIRE_LOAD_DB) LOAD_SDC=$(WIRE_LOAD_SDC) LOAD_PATHS=$(WIRE_LOAD_DIR)/paths.tsv; \
	LOAD_WIRES=$(WIRE_LOAD_WIRES) LOAD_STAGES=$(WIRE_LOAD_DIR)/stages.tsv $(PNR_RUN) scripts/wire_load.tcl \
	  > $(WIRE_LOAD_DIR)/wires.log 2>&1 && grep -q '^wire load: PASS' $(WIRE_LOAD_DIR)/wires.log || \
	  { grep '^wire load:' $(WIRE_LOAD_DIR)/wires.log || tail -n 20 $(WIRE_LOAD_DIR)/wires.log; exit 1; }; \
	LOAD_WIRES=none LOAD_TABLE=$(WIRE_LOAD_DIR)/pins.tsv $(PNR_RUN) scripts/wire_load.tcl \
	  > $(WIRE_LOAD_DIR)/pins.log 2>&1 && grep -q '^wire load: PASS' $(WIRE_LOAD_DIR)/pins.log || \
	  { grep '^wire load:' $(WIRE_LOAD_DIR)/pins.log || tail -n 20 $(WIRE_LOAD_DIR)/pins.log; exit 1; }
	$(PYTHON) scripts/wire_load.py --paths $(WIRE_LOAD_DIR)/paths.tsv --stages $(WIRE_LOAD_DIR)/stages.tsv \
	  --pins $(WIRE_LOAD_DIR)/pins.tsv --title "$(WIRE_LOAD_TITLE)" --report $(WIRE_LOAD_DIR)/wire_load.rpt

wire-load-selftest:
	@test -f $(WIRE_LOAD_DIR)/pins.tsv || { echo "no $(WIRE_LOAD_DIR)/pins.tsv, run make wire-load first"; exit 1; }
	@mkdir -p $(CHECKS)/selftest
	sed 2d $(WIRE_LOAD_DIR)/pins.tsv > $(CHECKS)/selftest/wire_pins.tsv
	@out=$(CHECKS)/selftest/wire_load.out; \
	if $(PYTHON) scripts/wire_load.py --paths $(WIRE_LOAD_DIR)/paths.tsv --stages $(WIRE_LOAD_DIR)/stages.tsv \
	  --pins $(CHECKS)/selftest/wire_pins.tsv --title selftest --report $(CHECKS)/selftest/wire_load.rpt > $$out; then \
	  tail -n 1 $$out; echo "wire load passed a path without its pin-load timing"; exit 1; \
	elif grep -q '^wire load: FAIL, .*: not timed with pin loads alone' $$out; then \
	  cat $$out; echo "wire load failed the path without its pin-load timing, as it must"; \
	else \
	  cat $$out; echo "wire load failed for another reason"; exit 1; \
	fi

# GRADES SIDE BY SIDE
# The worst sign-off slack by endpoint class of the specification's run and the grade's run on the
# same layout. The selftest cuts the grade's slow functional table short, which must fail.
GRADE_SLACK_DIR ?= $(CHECKS)/grade
GRADE_SLACK_SPEC ?= build/signoff-full
GRADE_SLACK_GRADE ?= build/signoff-150
GRADE_SLACK_RUNS = --run "133 MHz" $(GRADE_SLACK_SPEC) --run "150 MHz" $(GRADE_SLACK_GRADE)
.PHONY: grade-slack grade-slack-selftest

grade-slack:
	$(PYTHON) scripts/grade_slack.py $(GRADE_SLACK_RUNS) --report $(GRADE_SLACK_DIR)/grade_slack.rpt

grade-slack-selftest:
	@table=$(GRADE_SLACK_GRADE)/timing/func/slow_1p08V_125C/sta.tsv; \
	test -f $$table || { echo "no $$table, run make signoff first"; exit 1; }; \
	cut=$(CHECKS)/selftest/grade_cut; rm -rf $$cut; \
	for mode in func shift; do for view in slow_1p08V_125C fast_1p32V_m40C; do \
	  mkdir -p $$cut/timing/$$mode/$$view; \
	  cp $(GRADE_SLACK_GRADE)/timing/$$mode/$$view/sta.tsv $$cut/timing/$$mode/$$view/; done; done; \
	lines=$$(wc -l < $$table); head -n $$((lines / 2)) $$table > $$cut/timing/func/slow_1p08V_125C/sta.tsv; \
	out=$(CHECKS)/selftest/grade_cut.out; \
	if $(PYTHON) scripts/grade_slack.py --run "133 MHz" $(GRADE_SLACK_SPEC) --run cut $$cut \
	  --report $(CHECKS)/selftest/grade_cut.rpt > $$out; then \
	  cat $$out; echo "grade slack passed a table cut short"; exit 1; \
	elif grep -q '^grade slack: FAIL, .*sta.tsv: no end record' $$out; then \
	  cat $$out; echo "grade slack failed the table cut short, as it must"; \
	else cat $$out; echo "grade slack failed for another reason"; exit 1; fi
