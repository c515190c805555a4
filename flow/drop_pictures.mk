# static-drop maps and reports from the voltage and current tables of sign-off's ir check
DROP_IMAGE_DIR := runs/images
DROP_REPORT_DIR = $(BUILD)/drop-report
DROP_PICTURE_SCRIPTS := flow/drop_picture.py flow/drop_report.py flow/drop_tables.py
DROP_LEVELS := l1c_part l1c_top
DROP_NETS := VDD VSS

# final layout, as sign-off reads it, for the die and macro outlines
DROP_PART_DEF ?= $(PART_DIR)/6_final.def
DROP_TOP_DEF ?= $(TOP_DIR)/6_final.def
DROP_PART_LEF ?= $(PART_VIEW_LEF)
DROP_LAYOUT_l1c_part = --def $(DROP_PART_DEF) --lef $(PART_MACRO_LEFS)
DROP_LAYOUT_l1c_top = --def $(DROP_TOP_DEF) --lef $(DROP_PART_LEF) $(TOP_MACRO_LEFS)
DROP_FEEDS_l1c_part = --source-layer M6
DROP_FEEDS_l1c_top = --sources signoff/l1c_top.power.toml

# the colour scale ends at the level's limit, in mV of the 0.7 V supply
drop_scale_mv = $(shell echo "$(call drop_limit,$(1)) * 7" | bc -l)

# The pictures are redrawn on every call, so a missing or broken table always stops the target.
define drop_picture
$(DROP_IMAGE_DIR)/$(1)_$(2)_drop.png: FORCE $(DROP_PICTURE_SCRIPTS)
	@mkdir -p $$(@D)
	python3 flow/drop_picture.py $$(SIGNOFF_DIR)/$(1)/ir/$(2).voltage.csv $$@ --level $(1) --net $(2) \
		--scale-mv $$(call drop_scale_mv,$(1)) $$(DROP_LAYOUT_$(1))
endef

define drop_report
$(DROP_REPORT_DIR)/$(3)/$(1)_$(2).txt: FORCE $(DROP_PICTURE_SCRIPTS)
	@mkdir -p $$(@D)
	python3 flow/drop_report.py --level $(1) --net $(2) --voltage $(4)/$(2).voltage.csv \
		--current $(4)/$(2).current.csv $$(DROP_FEEDS_$(1)) $$(DROP_LAYOUT_$(1)) > $$@.new
	mv $$@.new $$@
	cat $$@
endef

$(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS), \
	$(eval $(call drop_picture,$(level),$(net))) \
	$(eval $(call drop_report,$(level),$(net),signoff,$$(SIGNOFF_DIR)/$(level)/ir)) \
	$(eval $(call drop_report,$(level),$(net),own,$$(DROP_DIR)/$(level)))))

# a missing, empty or garbled table must stop both scripts
DROP_BAD_DIR = $(BUILD)/drop-report/bad
DROP_GOOD_TABLES = $(SIGNOFF_DIR)/l1c_part/ir/VDD
$(DROP_BAD_DIR)/refused: $(DROP_PICTURE_SCRIPTS)
	@mkdir -p $(@D)
	: > $(@D)/empty.csv
	head -1 $(DROP_GOOD_TABLES).voltage.csv > $(@D)/header.csv
	head -100 $(DROP_GOOD_TABLES).voltage.csv > $(@D)/garbled.csv
	echo 'u_bad,VDD,M1,1.0,2.0,nan' >> $(@D)/garbled.csv
	head -100 $(DROP_GOOD_TABLES).current.csv > $(@D)/garbled_current.csv
	echo 'M1,1.0,2.0,M2,1.0' >> $(@D)/garbled_current.csv
	@for table in missing empty header garbled; do \
		if python3 flow/drop_picture.py $(@D)/$$table.csv $(@D)/$$table.png --level l1c_part --net VDD \
			--scale-mv 3.5 > $(@D)/$$table.log 2>&1; then \
			echo "drop picture drawn from the $$table table"; exit 1; fi; \
		cat $(@D)/$$table.log; done
	@if python3 flow/drop_report.py --level l1c_part --net VDD --voltage $(DROP_GOOD_TABLES).voltage.csv \
		--current $(@D)/garbled_current.csv --source-layer M6 > $(@D)/report.log 2>&1; then \
		echo "drop report read a garbled current table"; exit 1; fi
	cat $(@D)/report.log
	touch $@

.PHONY: drop-pictures drop-report drop-report-own drop-pictures-refuses
drop-pictures: $(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS),$(DROP_IMAGE_DIR)/$(level)_$(net)_drop.png))
drop-report: $(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS),$(DROP_REPORT_DIR)/signoff/$(level)_$(net).txt))
drop-report-own: $(foreach level,$(DROP_LEVELS),$(foreach net,$(DROP_NETS),$(DROP_REPORT_DIR)/own/$(level)_$(net).txt))
drop-pictures-refuses: $(DROP_BAD_DIR)/refused
