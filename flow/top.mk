TOP_NETLIST := $(TOP_DIR)/1_synth.v
PART_FAST_VIEW_LIB := $(PART_DIR)/l1c_part_fast.lib
TOP_LAYOUT_ENV = RESULTS=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) CORNER_LIBS="$(SLOW_LIBS)" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART_VIEW_LIB)" MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART_FAST_VIEW_LIB)" \
	PART_LATENCY_SLOW=$(PART_DIR)/l1c_part_slow.latency PART_LATENCY_FAST=$(PART_DIR)/l1c_part_fast.latency

# floorplan, with the partitions placed from their abstract view
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(PART_VIEW_LEF) $(PART_VIEW_LIB) \
	flow/top/floorplan.tcl flow/tracks.tcl flow/read_libs.tcl flow/scan_swap.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/2_1_floorplan.sha,$(TOP_FLOORPLAN_INPUTS),$(VT_FLAVOURS)))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/2_1_floorplan.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_1_floorplan.log > /dev/null

# power grid
TOP_GRID_INPUTS := $(TOP_DIR)/2_1_floorplan.odb flow/top/grid.tcl flow/top/bumps.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/2_2_grid.sha,$(TOP_GRID_INPUTS),))

$(TOP_DIR)/2_2_grid.odb $(TOP_DIR)/2_2_grid.def &: $(TOP_DIR)/stamps/2_2_grid.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/grid.tcl 2>&1 | tee $(TOP_DIR)/2_2_grid.log > /dev/null

# static drop of the bare grid at peak power, fed from the bumps, in the solver that sign-off uses
$(TOP_DIR)/ir_bare_grid/power_sources.toml: $(TOP_DIR)/2_2_grid.def flow/top/ir_bare_grid.tcl flow/top/bumps.tcl flow/drop.tcl
	@mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *//p' signoff/l1c_top.limits.toml) \
	openroad -threads $(THREADS) -no_init -no_splash -exit flow/top/ir_bare_grid.tcl 2>&1 | tee $(@D)/ir.log > /dev/null

# placement
TOP_PLACE_INPUTS := $(TOP_DIR)/2_2_grid.odb $(TOP_SDC) flow/top/place.tcl flow/scan_stitch.tcl flow/read_libs.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/3_place.sha,$(TOP_PLACE_INPUTS),))

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/stamps/3_place.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/3_place.log > /dev/null

# a buffer at each core port, in the rows north of the partitions
TOP_PORTS_INPUTS := $(TOP_DIR)/3_place.odb $(TOP_SDC) flow/top/ports.tcl flow/read_libs.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/3_ports.sha,$(TOP_PORTS_INPUTS),))

$(TOP_DIR)/3_ports.odb: $(TOP_DIR)/stamps/3_ports.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/ports.tcl 2>&1 | tee $(TOP_DIR)/3_ports.log > /dev/null

# clock tree, then setup and hold repair at both corners
TOP_CORNER_SCRIPTS := flow/read_corners.tcl flow/corner_slack.tcl
TOP_CTS_INPUTS := $(TOP_DIR)/3_ports.odb $(TOP_SDC) $(PART_FAST_VIEW_LIB) $(PART_DIR)/l1c_part_slow.latency \
  $(PART_DIR)/l1c_part_fast.latency flow/top/cts.tcl $(TOP_CORNER_SCRIPTS) flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/4_cts.sha,$(TOP_CTS_INPUTS),))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/4_cts.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/4_cts.log > /dev/null

# global route with antenna and timing repair
TOP_GRT_INPUTS := $(TOP_DIR)/4_cts.odb $(TOP_SDC) flow/top/grt.tcl $(TOP_CORNER_SCRIPTS) flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/5_1_grt.sha,$(TOP_GRT_INPUTS),))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/stamps/5_1_grt.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/grt.tcl 2>&1 | tee $(TOP_DIR)/5_1_grt.log > /dev/null

# fill, detailed route and the final views
TOP_ROUTE_INPUTS := $(TOP_DIR)/5_1_grt.odb $(TOP_SDC) flow/top/route.tcl flow/read_corners.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/5_2_route.sha,$(TOP_ROUTE_INPUTS),))

$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.drc.rpt &: $(TOP_DIR)/stamps/5_2_route.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/route.tcl 2>&1 | tee $(TOP_DIR)/5_2_route.log > /dev/null

# repair on extracted wires, with only the touched nets routed again
TOP_ECO_INPUTS := $(TOP_DIR)/5_2_route.odb $(TOP_SDC) flow/top/eco.tcl $(ECO_ROUNDS) $(TOP_CORNER_SCRIPTS) flow/closing.tcl \
  flow/extract.tcl flow/top.mk
$(eval $(call stamp,$(TOP_DIR)/stamps/6_final.sha,$(TOP_ECO_INPUTS),))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.drc.rpt &: $(TOP_DIR)/stamps/6_final.sha
	$(TOP_LAYOUT_ENV) $(PNR_RUN) flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/6_final.log > /dev/null

.PHONY: ports-top cts-top grt-top route-top
ports-top: $(TOP_DIR)/3_ports.odb
cts-top: $(TOP_DIR)/4_cts.odb
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/6_final.def
FLOW_TARGETS += route-top

# stream, with the routed partition's own layout in place of its abstract
# the reader finds LEFs from the folder of the DEF, so every path is made absolute
TOP_GDS_INPUTS := $(TOP_DIR)/6_final.def $(PART_DIR)/6_final.gds flow/stream_gds.py
$(eval $(call stamp,$(TOP_DIR)/stamps/gds.sha,$(TOP_GDS_INPUTS)))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds.sha
	DEF=$(TOP_DIR)/6_final.def GDS=$@ MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS) $(PART_VIEW_LEF))" CELL_GDS="$(CELL_GDS) $(abspath $(PART_DIR)/6_final.gds)" \
	$(KLAYOUT) -zz -r flow/stream_gds.py 2>&1 | tee $(TOP_DIR)/gds.log > /dev/null

.PHONY: gds-top
gds-top: $(TOP_DIR)/6_final.gds
FLOW_TARGETS += gds-top

# final timing on extracted wires, and the table that the gate reads
$(eval $(call stamp,$(TOP_DIR)/stamps/6_final_spef.sha,$(TOP_DIR)/6_final.def flow/extract.tcl))

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/stamps/6_final_spef.sha
	DEF=$(TOP_DIR)/6_final.def SPEF=$@ MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" $(EXTRACT_RUN) flow/extract.tcl 2>&1 \
	| tee $(TOP_DIR)/6_final.extract.log > /dev/null

TOP_MODE_SDCS := constraints/l1c_top_func.sdc constraints/l1c_top_shift.sdc
TOP_REPORT_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.drc.rpt $(TOP_MODE_SDCS) \
  flow/final_report.tcl flow/read_corners.tcl
$(eval $(call stamp,$(TOP_DIR)/stamps/6_report.sha,$(TOP_REPORT_INPUTS)))

$(TOP_DIR)/6_report.gate.txt: $(TOP_DIR)/stamps/6_report.sha
	$(TOP_LAYOUT_ENV) MODE_SDCS="$(TOP_MODE_SDCS)" REPORT=6_report.gate.txt DRC_REPORT=$(TOP_DIR)/6_final.drc.rpt \
	SPEF=$(TOP_DIR)/6_final.spef $(PNR_RUN) flow/final_report.tcl 2>&1 | tee $(TOP_DIR)/6_report.log > /dev/null

# the gate fails on what the flow reports, unless signoff/pending lists it
.PHONY: gate-top
gate-top: $(TOP_DIR)/6_report.gate.txt flow/checks/gate.tcl
	tclsh flow/checks/gate.tcl l1c_top $< signoff/pending
CI_TARGETS += gate-top

# picture and floorplan check, read from the DEF by the open tool
OPENROAD_RUN := openroad -no_init -no_splash -exit

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/picture.tcl
	DEF=$< PICTURE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_RUN) flow/picture.tcl 2>&1 | tee $(TOP_DIR)/3_place_picture.log > /dev/null

# the routed top with its standard cells, wires hidden
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def flow/top/picture.tcl
	DEF=$< PICTURE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_RUN) flow/top/picture.tcl 2>&1 | tee $(TOP_DIR)/6_final_picture.log > /dev/null

CHECK_SCRIPT := flow/checks/floorplan.tcl

$(PART_DIR)/3_place.check.txt: $(PART_DIR)/3_place.def $(CHECK_SCRIPT) $(wildcard flow/part/*.tcl)
	LEVEL=l1c_part DEF=$< MACRO_LEFS="$(PART_MACRO_LEFS)" $(OPENROAD_RUN) $(CHECK_SCRIPT) > $@.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |^floorplan check' $@.log | tee $@.new; mv $@.new $@; exit $$status

$(TOP_DIR)/3_place.check.txt: $(TOP_DIR)/3_place.def $(CHECK_SCRIPT) $(wildcard flow/top/*.tcl)
	LEVEL=l1c_top DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" $(OPENROAD_RUN) $(CHECK_SCRIPT) > $@.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |^floorplan check' $@.log | tee $@.new; mv $@.new $@; exit $$status

# the check must refuse a buffer macro turned by 90 degrees, whose M4 pins then lie on a horizontal edge
$(TOP_DIR)/bad_rotated.def: $(TOP_DIR)/3_place.def
	awk '!done && / fakeram7_64x256 .* (N|FN) ;$$/ { sub(/ (N|FN) ;$$/, " W ;"); done = 1 } { print }' $< > $@

# and a die 20% taller than the one placed, which breaks the aspect ratio and the area goal
$(TOP_DIR)/bad_outline.def: $(TOP_DIR)/3_place.def
	awk '!done && /^DIEAREA / { $$8 = int($$8 * 1.2); done = 1 } { print }' $< > $@

.PHONY: floorplan-top grid-top ir-top place-top picture-top picture-final-top check-floorplan check-floorplan-refuses
floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
grid-top: $(TOP_DIR)/2_2_grid.odb
ir-top: $(TOP_DIR)/ir_bare_grid/power_sources.toml
place-top: $(TOP_DIR)/3_place.def
picture-top: $(TOP_DIR)/3_place.png
picture-final-top: $(TOP_DIR)/6_final.png
check-floorplan: $(PART_DIR)/3_place.check.txt $(TOP_DIR)/3_place.check.txt
check-floorplan-refuses: $(TOP_DIR)/bad_rotated.def $(TOP_DIR)/bad_outline.def $(CHECK_SCRIPT)
	@for bad in bad_rotated bad_outline; do \
		if LEVEL=l1c_top DEF=$(TOP_DIR)/$$bad.def MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" \
			$(OPENROAD_RUN) $(CHECK_SCRIPT) > $(TOP_DIR)/$$bad.log 2>&1; then \
			echo "floorplan check passed $$bad.def"; exit 1; fi; \
		grep -E '^FAIL |^floorplan check' $(TOP_DIR)/$$bad.log; \
	done
FLOW_TARGETS += place-top ir-top

# the pictures in the documents, scaled down from the routed layouts
doc/images/l1c_%.png: $(BUILD)/l1c_%/6_final.png flow/scale_picture.py
	$(KLAYOUT) -zz -rd SOURCE=$< -rd TARGET=$@ -rd WIDTH=1200 -r flow/scale_picture.py

.PHONY: doc-images
doc-images: doc/images/l1c_part.png doc/images/l1c_top.png
