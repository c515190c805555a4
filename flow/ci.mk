# checks that CI runs on the layouts of both levels
.PHONY: early-top
early-top: $(TOP_DIR)/3_place.def
	signoff run signoff/l1c_top.toml --early $< --out $(BUILD)/signoff/l1c_top.early
CI_TARGETS += early-top check-floorplan check-floorplan-refuses

# the sign-off command's source checks, each level in its own folder
.PHONY: function-part function-top
function-part:
	signoff run signoff/l1c_part.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/l1c_part.function

function-top:
	signoff run signoff/l1c_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/l1c_top.function
CI_TARGETS += function-part function-top
