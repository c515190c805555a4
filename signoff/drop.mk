# static drop at the specification's peak power, on each level's final layout
# The memories take the specification's power and the logic its power in sign-off's own run of the
# sustained workload, so sign-off's power check must have run on the same layouts first.
DROP_DIR := $(VERIF_DIR)/drop
DROP_SCRIPTS := signoff/scripts/ir_drop.tcl flow/drop.tcl
DROP_RUN = openroad -threads $(SIGNOFF_THREADS) -no_init -no_splash -exit
PART_POWER_TABLE ?= $(SIGNOFF_DIR)/l1c_part/power/instances.tsv
TOP_POWER_TABLE ?= $(SIGNOFF_DIR)/l1c_top/power/instances.tsv
drop_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

$(DROP_DIR)/l1c_part.pass: $(PART_DIR)/$(PART_STAGE).def $(PART_POWER_TABLE) $(DROP_SCRIPTS)
	@mkdir -p $(@D)/l1c_part
	LEVEL=l1c_part LIMIT_PCT=$(call drop_limit,l1c_part) DEF=$< MACRO_LEFS="$(PART_MACRO_LEFS)" \
	PART_POWER=$(PART_POWER_TABLE) REPORT_DIR=$(@D)/l1c_part \
	$(DROP_RUN) signoff/scripts/ir_drop.tcl > $(@D)/l1c_part.log 2>&1; status=$$?; \
	grep -E '^DROP |Error' $(@D)/l1c_part.log; [ $$status -eq 0 ] && grep -qx 'DROP l1c_part PASS' $(@D)/l1c_part.log
	touch $@

$(DROP_DIR)/l1c_top.pass: $(TOP_DIR)/$(TOP_STAGE).def $(TOP_POWER_TABLE) $(PART_POWER_TABLE) $(DROP_SCRIPTS) flow/top/bumps.tcl
	@mkdir -p $(@D)/l1c_top
	LEVEL=l1c_top LIMIT_PCT=$(call drop_limit,l1c_top) DEF=$< MACRO_LEFS="$(TOP_LEFS)" \
	PART_POWER=$(PART_POWER_TABLE) TOP_POWER=$(TOP_POWER_TABLE) REPORT_DIR=$(@D)/l1c_top \
	$(DROP_RUN) signoff/scripts/ir_drop.tcl > $(@D)/l1c_top.log 2>&1; status=$$?; \
	grep -E '^DROP |Error' $(@D)/l1c_top.log; [ $$status -eq 0 ] && grep -qx 'DROP l1c_top PASS' $(@D)/l1c_top.log
	touch $@

# the same run must fail the partition against a limit a tenth of its own
$(DROP_DIR)/tight/refused: $(PART_DIR)/$(PART_STAGE).def $(PART_POWER_TABLE) $(DROP_SCRIPTS)
	@mkdir -p $(@D)/l1c_part
	@if LEVEL=l1c_part LIMIT_PCT=$$(echo "$(call drop_limit,l1c_part) / 10" | bc -l) DEF=$< MACRO_LEFS="$(PART_MACRO_LEFS)" \
		PART_POWER=$(PART_POWER_TABLE) REPORT_DIR=$(@D)/l1c_part \
		$(DROP_RUN) signoff/scripts/ir_drop.tcl > $(@D)/tight.log 2>&1; then \
		echo "drop run passed a limit a tenth of the partition's"; exit 1; fi
	grep -E '^DROP l1c_part (VDD|VSS) FAIL' $(@D)/tight.log
	touch $@

.PHONY: signoff-drop signoff-drop-refuses
signoff-drop: $(DROP_DIR)/l1c_part.pass $(DROP_DIR)/l1c_top.pass
signoff-drop-refuses: $(DROP_DIR)/tight/refused
