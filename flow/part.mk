PART_ENV = RESULTS=$(PART_DIR) SDC=$(PART_SDC) CORNER_LIBS="$(SLOW_LIBS)" \
  MACRO_LIBS="$(PART_MACRO_LIBS)" MACRO_LEFS="$(PART_MACRO_LEFS)"

# floorplan, grid and scan flops
PART_FLOORPLAN_INPUTS := $(PART_DIR)/1_synth.v $(PART_SDC) flow/part/floorplan.tcl flow/part/grid.tcl \
  flow/scan_swap.tcl flow/tracks.tcl flow/read_libs.tcl
$(eval $(call stamp,$(PART_DIR)/stamps/2_floorplan.sha,$(PART_FLOORPLAN_INPUTS),$(VT_FLAVOURS)))

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/stamps/2_floorplan.sha
	$(PART_ENV) $(PNR_RUN) flow/part/floorplan.tcl 2>&1 | tee $(PART_DIR)/2_floorplan.log > /dev/null

.PHONY: floorplan-part
floorplan-part: $(PART_DIR)/2_floorplan.odb

# placement, with the chains stitched after the first global placement
PART_PLACE_INPUTS := $(PART_DIR)/2_floorplan.odb $(PART_SDC) flow/part/place.tcl flow/scan_stitch.tcl flow/read_libs.tcl
$(eval $(call stamp,$(PART_DIR)/stamps/3_place.sha,$(PART_PLACE_INPUTS),$(VT_FLAVOURS)))

$(PART_DIR)/3_place.odb $(PART_DIR)/3_place.def &: $(PART_DIR)/stamps/3_place.sha
	$(PART_ENV) $(PNR_RUN) flow/part/place.tcl 2>&1 | tee $(PART_DIR)/3_place.log > /dev/null

.PHONY: place-part
place-part: $(PART_DIR)/3_place.def
FLOW_TARGETS += place-part

# clock tree, global and detailed route, each repaired at both corners
PART_CORNER_ENV = RESULTS=$(PART_DIR) SDC=$(PART_SDC) MACRO_LIBS="$(PART_MACRO_LIBS)" MACRO_LEFS="$(PART_MACRO_LEFS)"
PART_CORNER_SCRIPTS := flow/read_corners.tcl flow/corner_slack.tcl

$(eval $(call stamp,$(PART_DIR)/stamps/4_cts.sha,$(PART_DIR)/3_place.odb $(PART_SDC) flow/part/cts.tcl $(PART_CORNER_SCRIPTS)))

$(PART_DIR)/4_cts.odb: $(PART_DIR)/stamps/4_cts.sha
	$(PART_CORNER_ENV) $(PNR_RUN) flow/part/cts.tcl 2>&1 | tee $(PART_DIR)/4_cts.log > /dev/null

$(eval $(call stamp,$(PART_DIR)/stamps/5_1_grt.sha,$(PART_DIR)/4_cts.odb $(PART_SDC) flow/part/grt.tcl $(PART_CORNER_SCRIPTS)))

$(PART_DIR)/5_1_grt.odb: $(PART_DIR)/stamps/5_1_grt.sha
	$(PART_CORNER_ENV) $(PNR_RUN) flow/part/grt.tcl 2>&1 | tee $(PART_DIR)/5_1_grt.log > /dev/null

$(eval $(call stamp,$(PART_DIR)/stamps/5_2_route.sha,$(PART_DIR)/5_1_grt.odb $(PART_SDC) flow/part/route.tcl flow/read_corners.tcl))

$(PART_DIR)/5_2_route.odb $(PART_DIR)/5_2_route.drc.rpt &: $(PART_DIR)/stamps/5_2_route.sha
	$(PART_CORNER_ENV) $(PNR_RUN) flow/part/route.tcl 2>&1 | tee $(PART_DIR)/5_2_route.log > /dev/null

# repair on extracted wires, with only the touched nets routed again
$(eval $(call stamp,$(PART_DIR)/stamps/6_final.sha,$(PART_DIR)/5_2_route.odb $(PART_SDC) flow/part/eco.tcl $(PART_CORNER_SCRIPTS) \
  flow/closing.tcl flow/extract.tcl))

$(PART_DIR)/6_final.odb $(PART_DIR)/6_final.def $(PART_DIR)/6_final.v $(PART_DIR)/6_final.drc.rpt &: $(PART_DIR)/stamps/6_final.sha
	$(PART_CORNER_ENV) $(PNR_RUN) flow/part/eco.tcl 2>&1 | tee $(PART_DIR)/6_final.log > /dev/null

.PHONY: cts-part grt-part route-part
cts-part: $(PART_DIR)/4_cts.odb
grt-part: $(PART_DIR)/5_1_grt.odb
route-part: $(PART_DIR)/6_final.def
FLOW_TARGETS += route-part

# stream, with the cells' own layouts as instances
KLAYOUT ?= klayout
$(eval $(call stamp,$(PART_DIR)/stamps/gds.sha,$(PART_DIR)/6_final.def flow/stream_gds.py))

$(PART_DIR)/6_final.gds: $(PART_DIR)/stamps/gds.sha
	DEF=$(PART_DIR)/6_final.def GDS=$@ MACRO_LEFS="$(PART_MACRO_LEFS)" \
	$(KLAYOUT) -zz -r flow/stream_gds.py 2>&1 | tee $(PART_DIR)/gds.log > /dev/null

.PHONY: gds-part
gds-part: $(PART_DIR)/6_final.gds
FLOW_TARGETS += gds-part

# final timing on extracted wires, and the table that the gate reads
$(eval $(call stamp,$(PART_DIR)/stamps/6_final_spef.sha,$(PART_DIR)/6_final.def flow/extract.tcl))

$(PART_DIR)/6_final.spef: $(PART_DIR)/stamps/6_final_spef.sha
	DEF=$(PART_DIR)/6_final.def SPEF=$@ MACRO_LEFS="$(PART_MACRO_LEFS)" $(EXTRACT_RUN) flow/extract.tcl 2>&1 | tee $(PART_DIR)/6_final.extract.log > /dev/null

PART_MODE_SDCS := constraints/l1c_part_func.sdc constraints/l1c_part_shift.sdc
PART_REPORT_INPUTS := $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef $(PART_DIR)/6_final.drc.rpt $(PART_MODE_SDCS) \
  flow/final_report.tcl flow/read_corners.tcl
$(eval $(call stamp,$(PART_DIR)/stamps/6_report.sha,$(PART_REPORT_INPUTS)))

$(PART_DIR)/6_report.gate.txt: $(PART_DIR)/stamps/6_report.sha
	$(PART_CORNER_ENV) MODE_SDCS="$(PART_MODE_SDCS)" REPORT=6_report.gate.txt DRC_REPORT=$(PART_DIR)/6_final.drc.rpt \
	SPEF=$(PART_DIR)/6_final.spef $(PNR_RUN) flow/final_report.tcl 2>&1 | tee $(PART_DIR)/6_report.log > /dev/null

# the gate fails on what the flow reports, unless signoff/pending lists it
.PHONY: gate-part gate-part-refuses
gate-part: $(PART_DIR)/6_report.gate.txt flow/checks/gate.tcl
	tclsh flow/checks/gate.tcl l1c_part $< signoff/pending
CI_TARGETS += gate-part

# the gate must refuse a functional constraint on a port that does not exist, and a slew limit that no pin meets
$(PART_DIR)/gate_bad/func.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	{ cat $<; echo 'set_output_delay 100 -clock clk_core [get_ports no_such_port]'; echo 'set_max_transition 1 [current_design]'; } > $@

$(PART_DIR)/gate_bad/6_report.gate.txt: $(PART_DIR)/gate_bad/func.sdc $(PART_REPORT_INPUTS)
	$(PART_CORNER_ENV) SDC=$< MODE_SDCS="$< constraints/l1c_part_shift.sdc" REPORT=gate_bad/6_report.gate.txt \
	DRC_REPORT=$(PART_DIR)/6_final.drc.rpt SPEF=$(PART_DIR)/6_final.spef $(PNR_RUN) flow/final_report.tcl 2>&1 | tee $(@D)/6_report.log > /dev/null

gate-part-refuses: $(PART_DIR)/gate_bad/6_report.gate.txt flow/checks/gate.tcl
	@if tclsh flow/checks/gate.tcl l1c_part $< signoff/pending > $(PART_DIR)/gate_bad/gate.log; then \
	  cat $(PART_DIR)/gate_bad/gate.log; echo "gate passed a constraint on a missing port"; exit 1; fi
	@grep -q '^FAIL *l1c_part:sdc:' $(PART_DIR)/gate_bad/gate.log || { echo "gate failed without naming the constraint"; exit 1; }
	@grep -q '^FAIL *l1c_part:electrical:slew/' $(PART_DIR)/gate_bad/gate.log || { echo "gate failed without naming a slew pin"; exit 1; }
	@grep -E '^FAIL *l1c_part:sdc:|^gate' $(PART_DIR)/gate_bad/gate.log
	@grep -c '^FAIL *l1c_part:electrical:slew/' $(PART_DIR)/gate_bad/gate.log | sed 's/$$/ slew pins refused/'
CI_TARGETS += gate-part-refuses

# abstract views for the top, from the routed partition unless another stage is named
PART_VIEW_SOURCE ?= 6_final
PART_VIEW_INPUTS := $(PART_DIR)/$(PART_VIEW_SOURCE).odb $(PART_SDC) flow/part/views.tcl flow/read_libs.tcl
$(eval $(call stamp,$(PART_DIR)/stamps/views.sha,$(PART_VIEW_INPUTS),$(PART_VIEW_SOURCE)))

$(PART_DIR)/l1c_part_slow.lib $(PART_DIR)/l1c_part.lef $(PART_DIR)/l1c_part_slow.latency &: $(PART_DIR)/stamps/views.sha
	$(PART_ENV) CORNER=slow VIEW_SOURCE=$(PART_VIEW_SOURCE) $(VIEW_RUN) flow/part/views.tcl 2>&1 | tee $(PART_DIR)/views_slow.log > /dev/null

$(PART_DIR)/l1c_part_typical.lib $(PART_DIR)/l1c_part_typical.latency &: $(PART_DIR)/stamps/views.sha
	$(PART_ENV) CORNER_LIBS="$(TYPICAL_LIBS)" CORNER=typical VIEW_SOURCE=$(PART_VIEW_SOURCE) $(VIEW_RUN) flow/part/views.tcl 2>&1 | tee $(PART_DIR)/views_typical.log > /dev/null

$(PART_DIR)/l1c_part_fast.lib $(PART_DIR)/l1c_part_fast.latency &: $(PART_DIR)/stamps/views.sha
	$(PART_ENV) CORNER_LIBS="$(FAST_LIBS)" CORNER=fast VIEW_SOURCE=$(PART_VIEW_SOURCE) $(VIEW_RUN) flow/part/views.tcl 2>&1 | tee $(PART_DIR)/views_fast.log > /dev/null

.PHONY: views-part
views-part: $(PART_DIR)/l1c_part.lef $(PART_DIR)/l1c_part_slow.lib $(PART_DIR)/l1c_part_typical.lib $(PART_DIR)/l1c_part_fast.lib
FLOW_TARGETS += views-part

# layout picture
OPENROAD ?= openroad
$(eval $(call stamp,$(PART_DIR)/stamps/picture.sha,$(PART_DIR)/3_place.def flow/picture.tcl))

$(PART_DIR)/3_place.png: $(PART_DIR)/stamps/picture.sha
	QT_QPA_PLATFORM=offscreen DEF=$(PART_DIR)/3_place.def PICTURE=$@ MACRO_LEFS="$(PART_MACRO_LEFS)" \
	$(OPENROAD) -no_init -exit flow/picture.tcl 2>&1 | tee $(PART_DIR)/picture.log > /dev/null

# the routed partition with its standard cells, wires hidden
$(PART_DIR)/6_final.png: $(PART_DIR)/6_final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ MACRO_LEFS="$(PART_MACRO_LEFS)" \
	$(OPENROAD) -no_init -exit flow/top/picture.tcl 2>&1 | tee $(PART_DIR)/6_final_picture.log > /dev/null

.PHONY: picture-part picture-final-part
picture-part: $(PART_DIR)/3_place.png
picture-final-part: $(PART_DIR)/6_final.png

# sign-off's early check of constraints and taps on the placed partition
.PHONY: early-part
early-part: $(PART_DIR)/3_place.def
	signoff run signoff/l1c_part.toml --early $< --out $(BUILD)/signoff/l1c_part.early
CI_TARGETS += early-part
