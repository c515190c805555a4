HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF_DIR)/l1c_part
HANDOFF_TOP := $(HANDOFF_DIR)/l1c_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_VIEW_SCRIPTS := flow/handoff/views.tcl flow/read_libs.tcl

# layouts, streamed by the flow
$(HANDOFF_PART)/l1c_part.gds: $(PART_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/l1c_top.gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# timing views are written without drivers, as the partition's are for the top
$(HANDOFF_DIR)/%/views.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# $(1) level, $(2) corner, $(3) database, $(4) macro libraries, $(5) further inputs
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef &: $(3) $(HANDOFF_DIR)/$(1)/views.sdc $(5) $(HANDOFF_VIEW_SCRIPTS)
	LEVEL=$(1) CORNER=$(2) ODB=$(3) OUT=$(HANDOFF_DIR)/$(1) VIEW_SDC=$(HANDOFF_DIR)/$(1)/views.sdc \
	CORNER_LIBS="$$(HANDOFF_LIBS_$(2))" MACRO_LIBS="$(4)" \
	$$(VIEW_RUN) flow/handoff/views.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/views_$(2).log > /dev/null
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,l1c_part,$(corner),$(PART_DIR)/6_final.odb,$(PART_MACRO_LIBS))))

# the top is timed with the partition's own view of each corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,l1c_top,$(corner),$(TOP_DIR)/6_final.odb, \
	$(TOP_MACRO_LIBS) $(HANDOFF_PART)/l1c_part_$(corner).lib,$(HANDOFF_PART)/l1c_part_$(corner).lib)))

# abstract and netlist
define handoff_abstract
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v &: $(BUILD)/$(1)/6_final.odb flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)
	LEVEL=$(1) ODB=$$< OUT=$(HANDOFF_DIR)/$(1) $$(VIEW_RUN) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/abstract.log > /dev/null
endef

$(foreach level,l1c_part l1c_top,$(eval $(call handoff_abstract,$(level))))

# hand-off constraints of each mode, on the slow corner's parasitics
# $(1) level, $(2) mode, $(3) database, $(4) macro libraries
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(3) $(HANDOFF_DIR)/$(1)/$(1)_slow.spef constraints/$(1)_$(2).sdc flow/handoff/modes.tcl flow/read_libs.tcl
	LEVEL=$(1) MODE=$(2) ODB=$(3) OUT=$(HANDOFF_DIR)/$(1) MODE_SDC=constraints/$(1)_$(2).sdc \
	CORNER_LIBS="$$(SLOW_LIBS)" MACRO_LIBS="$(4)" \
	$$(VIEW_RUN) flow/handoff/modes.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/mode_$(2).log > /dev/null
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,l1c_part,$(mode),$(PART_DIR)/6_final.odb,$(PART_MACRO_LIBS))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,l1c_top,$(mode),$(TOP_DIR)/6_final.odb, \
	$(TOP_MACRO_LIBS) $(HANDOFF_PART)/l1c_part_slow.lib)))

handoff_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

# the partition's views that the top was built with, as its stage stamps record them, against the final ones
HANDOFF_BUILT_WITH := $(PART_DIR)/l1c_part_slow.lib=$(HANDOFF_PART)/l1c_part_slow.lib \
	$(PART_DIR)/l1c_part_fast.lib=$(HANDOFF_PART)/l1c_part_fast.lib \
	$(PART_DIR)/l1c_part.lef=$(HANDOFF_PART)/l1c_part.lef \
	$(PART_DIR)/6_final.gds=$(HANDOFF_PART)/l1c_part.gds

.PHONY: handoff handoff-part handoff-top handoff-same-views handoff-same-views-refuses
handoff-part: $(call handoff_views,l1c_part)
handoff-top: $(call handoff_views,l1c_top) handoff-same-views
handoff: handoff-part handoff-top

handoff-same-views: $(call handoff_views,l1c_part) flow/handoff/same_views.tcl
	tclsh flow/handoff/same_views.tcl $(TOP_DIR)/stamps $(HANDOFF_BUILT_WITH) | tee $(HANDOFF_DIR)/same_views.txt

# the check must refuse a fast view whose first table value is raised by 1 ps
$(HANDOFF_DIR)/bad/l1c_part_fast.lib: $(HANDOFF_PART)/l1c_part_fast.lib
	@mkdir -p $(@D)
	awk '!done && /values *\( *"[0-9.]+/ { match($$0, /[0-9.]+/); \
	  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 1) substr($$0, RSTART + RLENGTH); done = 1 } { print }' $< > $@
	! cmp -s $< $@

handoff-same-views-refuses: $(HANDOFF_DIR)/bad/l1c_part_fast.lib $(call handoff_views,l1c_part) flow/handoff/same_views.tcl
	@if tclsh flow/handoff/same_views.tcl $(TOP_DIR)/stamps $(subst $(HANDOFF_PART)/l1c_part_fast.lib,$<,$(HANDOFF_BUILT_WITH)) \
	  > $(HANDOFF_DIR)/bad/same_views.txt; then \
	  cat $(HANDOFF_DIR)/bad/same_views.txt; echo "same-views check passed a changed fast view"; exit 1; fi
	@grep -E '^FAIL .*l1c_part_fast.lib' $(HANDOFF_DIR)/bad/same_views.txt

# the grid as built, in the documents
GRID_DOC := doc/grid_as_built.rst
GRID_POWER_SOURCES ?= signoff/l1c_top.power.toml
GRID_BUMP_PLAN := flow/top/bumps.tcl
GRID_RUN = LEVEL=$(1) ODB=$(BUILD)/$(1)/6_final.odb REPORT=$(2) BLOCKS=l1c_part POWER_SOURCES="$(3)" \
	BUMP_PLAN=$(GRID_BUMP_PLAN) $(VIEW_RUN) flow/handoff/grid.tcl

$(HANDOFF_DIR)/grid/l1c_part.rst: $(PART_DIR)/6_final.odb flow/handoff/grid.tcl
	@mkdir -p $(@D)
	$(call GRID_RUN,l1c_part,$@.new,) > $(@D)/l1c_part.log 2>&1 || { grep -E '^grid|^Error' $(@D)/l1c_part.log; exit 1; }
	grep '^grid' $(@D)/l1c_part.log
	mv $@.new $@

$(HANDOFF_DIR)/grid/l1c_top.rst: $(TOP_DIR)/6_final.odb $(GRID_POWER_SOURCES) $(GRID_BUMP_PLAN) flow/handoff/grid.tcl
	@mkdir -p $(@D)
	$(call GRID_RUN,l1c_top,$@.new,$(GRID_POWER_SOURCES)) > $(@D)/l1c_top.log 2>&1 || { grep -E '^grid|^Error' $(@D)/l1c_top.log; exit 1; }
	grep '^grid' $(@D)/l1c_top.log
	mv $@.new $@

.PHONY: grid-doc grid-doc-refuses
grid-doc: $(HANDOFF_DIR)/grid/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst flow/handoff/grid_intro.rst
	{ echo ".. generated by flow/handoff/grid.tcl (make grid-doc) from $(PART_DIR)/6_final.odb" \
	  "(sha256 $$(sha256sum $(PART_DIR)/6_final.odb | cut -c1-16)) and $(TOP_DIR)/6_final.odb" \
	  "(sha256 $$(sha256sum $(TOP_DIR)/6_final.odb | cut -c1-16))"; \
	  echo; cat flow/handoff/grid_intro.rst $(HANDOFF_DIR)/grid/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst; } > $(GRID_DOC)

# the report must refuse feed points that miss the grid, here the first one moved by 2.5 um
$(HANDOFF_DIR)/grid/bad/power.toml: $(GRID_POWER_SOURCES)
	@mkdir -p $(@D)
	awk '!done && match($$0, /\["M9", [0-9.]+/) { value = substr($$0, RSTART + 7, RLENGTH - 7); \
	  $$0 = substr($$0, 1, RSTART + 6) sprintf("%.3f", value + 2.5) substr($$0, RSTART + RLENGTH); done = 1 } { print }' $< > $@
	! cmp -s $< $@

grid-doc-refuses: $(HANDOFF_DIR)/grid/bad/power.toml $(TOP_DIR)/6_final.odb flow/handoff/grid.tcl
	@if $(call GRID_RUN,l1c_top,$(HANDOFF_DIR)/grid/bad/l1c_top.rst,$<) > $(HANDOFF_DIR)/grid/bad/l1c_top.log 2>&1; then \
	  echo "grid report passed a feed point off the grid"; exit 1; fi
	@grep -E '^grid: |^Error' $(HANDOFF_DIR)/grid/bad/l1c_top.log
