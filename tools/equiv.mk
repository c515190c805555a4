# equivalence of the synthesized partition against its RTL, with the synthesis stages as hints
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
PART_EQUIV_DIR = $(realpath $(BUILD))/l1c_part/equiv
PART_EQUIV_LIBS = $(SLOW_LIBS) $(PART_MACRO_LIBS)

$(eval $(call stamp,$(PART_DIR)/stamps/equiv_synth.sha,$(PART_DIR)/1_synth.v $(PART_RTL) tools/equiv.mk))

$(PART_DIR)/equiv/synth.pass: $(PART_DIR)/stamps/equiv_synth.sha
	rm -rf $(PART_EQUIV_DIR) && mkdir -p $(PART_EQUIV_DIR)/in
	cp $(PART_DIR)/1_synth.v $(PART_EQUIV_DIR)/in/net.v
	cp -r $(PART_DIR)/1_synth.stages $(PART_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top l1c_part $(addprefix --lib ,$(PART_EQUIV_LIBS)) -o $(PART_EQUIV_DIR)/in/ref.v \
	  --findings $(PART_EQUIV_DIR)/in/ref.findings $(PART_RTL) 2>&1 | tee $(PART_EQUIV_DIR)/ref.log > /dev/null
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'l1c_part'"; \
	  echo "verilog_design2_top: 'l1c_part'"; \
	  libs=$$(for lib in $(PART_EQUIV_LIBS); do printf "'%s', " $$lib; done); \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; } > $(PART_EQUIV_DIR)/job.yaml
	cd $(PART_EQUIV_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log > /dev/null
	touch $@

.PHONY: equiv-synth-part
equiv-synth-part: $(PART_DIR)/equiv/synth.pass
CI_TARGETS += equiv-synth-part

# equivalence of the routed partition, scan stitched, against its RTL
# Scan is held off by scan_en at 0, and the scan outputs leave both sides: the RTL ties them low and the chains drive them.
PART_FINAL_EQUIV_DIR = $(realpath $(BUILD))/l1c_part/equiv_final

$(eval $(call stamp,$(PART_DIR)/stamps/equiv_final.sha,$(PART_DIR)/6_final.v $(PART_RTL) tools/equiv.mk))

$(PART_DIR)/equiv_final/final.pass: $(PART_DIR)/stamps/equiv_final.sha
	rm -rf $(PART_FINAL_EQUIV_DIR) && mkdir -p $(PART_FINAL_EQUIV_DIR)/in
	sed -e '/^module l1c_part/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \(\[[0-9:]*\] \)\?scan_out;/ wire \1scan_out;/' \
	  $(PART_DIR)/6_final.v > $(PART_FINAL_EQUIV_DIR)/in/net.v
	cp -r $(PART_DIR)/1_synth.stages $(PART_FINAL_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top l1c_part $(addprefix --lib ,$(PART_EQUIV_LIBS)) --remove-port scan_out -o $(PART_FINAL_EQUIV_DIR)/in/ref.v \
	  --findings $(PART_FINAL_EQUIV_DIR)/in/ref.findings $(PART_RTL) 2>&1 | tee $(PART_FINAL_EQUIV_DIR)/ref.log > /dev/null
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'l1c_part'"; \
	  echo "verilog_design2_top: 'l1c_part'"; \
	  libs=$$(for lib in $(PART_EQUIV_LIBS); do printf "'%s', " $$lib; done); \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; } > $(PART_FINAL_EQUIV_DIR)/job.yaml
	cd $(PART_FINAL_EQUIV_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log > /dev/null
	touch $@

.PHONY: equiv-part
equiv-part: $(PART_DIR)/equiv_final/final.pass
CI_TARGETS += equiv-part

# equivalence of the top against its RTL, the partitions and buffer memories compared at their pins
# Both clocks are listed, so the checker's control rule is off: glitches and clock crossings are left to
# the sign-off crossings check.
TOP_EQUIV_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(realpath $(BUILD))/l1c_part/l1c_part_slow.lib

# common lines of a job file: folder, top, libraries
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  libs=$$(for lib in $(3); do printf "'%s', " $$lib; done); \
  echo "liberty_files: [$${libs%, }]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "threads: $(THREADS)"; } > $(1)/job.yaml
endef

TOP_EQUIV_DIR = $(realpath $(BUILD))/l1c_top/equiv

$(eval $(call stamp,$(TOP_DIR)/stamps/equiv_synth.sha,$(TOP_DIR)/1_synth.v $(PART_VIEW_LIB) $(TOP_RTL) tools/equiv.mk))

$(TOP_DIR)/equiv/synth.pass: $(TOP_DIR)/stamps/equiv_synth.sha
	rm -rf $(TOP_EQUIV_DIR) && mkdir -p $(TOP_EQUIV_DIR)/in
	cp $(TOP_DIR)/1_synth.v $(TOP_EQUIV_DIR)/in/net.v
	cp -r $(TOP_DIR)/1_synth.stages $(TOP_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top l1c_top $(addprefix --lib ,$(TOP_EQUIV_LIBS)) -o $(TOP_EQUIV_DIR)/in/ref.v \
	  --findings $(TOP_EQUIV_DIR)/in/ref.findings $(TOP_RTL) 2>&1 | tee $(TOP_EQUIV_DIR)/ref.log > /dev/null
	$(call equiv_job,$(TOP_EQUIV_DIR),l1c_top,$(TOP_EQUIV_LIBS))
	{ echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 300"; } >> $(TOP_EQUIV_DIR)/job.yaml
	cd $(TOP_EQUIV_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log > /dev/null
	touch $@

.PHONY: equiv-synth-top
equiv-synth-top: $(TOP_DIR)/equiv/synth.pass
CI_TARGETS += equiv-synth-top

# equivalence of the routed top, scan stitched, against its RTL
# As at the partition, scan_en is held at 0 and scan_out leaves both sides. The top's scan_out is the
# last port, so its comma goes with it.
TOP_FINAL_EQUIV_DIR = $(realpath $(BUILD))/l1c_top/equiv_final

$(eval $(call stamp,$(TOP_DIR)/stamps/equiv_final.sha,$(TOP_DIR)/6_final.v $(PART_VIEW_LIB) $(TOP_RTL) tools/equiv.mk))

$(TOP_DIR)/equiv_final/final.pass: $(TOP_DIR)/stamps/equiv_final.sha
	rm -rf $(TOP_FINAL_EQUIV_DIR) && mkdir -p $(TOP_FINAL_EQUIV_DIR)/in
	perl -0pe 's/(module l1c_top \([^;]*?),\s*scan_out\)/$$1)/; s/^ *output (\[[0-9:]*\] )?scan_out;/ wire $$1scan_out;/m' \
	  $(TOP_DIR)/6_final.v > $(TOP_FINAL_EQUIV_DIR)/in/net.v
	cp -r $(TOP_DIR)/1_synth.stages $(TOP_FINAL_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top l1c_top $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --remove-port scan_out -o $(TOP_FINAL_EQUIV_DIR)/in/ref.v \
	  --findings $(TOP_FINAL_EQUIV_DIR)/in/ref.findings $(TOP_RTL) 2>&1 | tee $(TOP_FINAL_EQUIV_DIR)/ref.log > /dev/null
	$(call equiv_job,$(TOP_FINAL_EQUIV_DIR),l1c_top,$(TOP_EQUIV_LIBS))
	{ echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 300"; } >> $(TOP_FINAL_EQUIV_DIR)/job.yaml
	cd $(TOP_FINAL_EQUIV_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log > /dev/null
	touch $@

.PHONY: equiv-top
equiv-top: $(TOP_DIR)/equiv_final/final.pass
CI_TARGETS += equiv-top

# the top's RTL against the top synthesized from the frozen RTL, for a change that must leave behaviour alone
# The checker reads only a netlist as the candidate, so the frozen side is synthesized as the flow does it.
FROZEN_RTL ?= 8b44c81
TOP_FROZEN_EQUIV_DIR = $(realpath $(BUILD))/l1c_top/equiv_frozen

.PHONY: equiv-frozen-top
equiv-frozen-top: $(PART_VIEW_LIB) $(PART_VIEW_LEF)
	rm -rf $(TOP_FROZEN_EQUIV_DIR) && mkdir -p $(TOP_FROZEN_EQUIV_DIR)/in $(TOP_FROZEN_EQUIV_DIR)/frozen $(TOP_FROZEN_EQUIV_DIR)/synth
	git archive $(FROZEN_RTL) rtl | tar -x -C $(TOP_FROZEN_EQUIV_DIR)/frozen
	LEVEL=l1c_top RESULTS=$(TOP_FROZEN_EQUIV_DIR)/synth RTL="$(addprefix $(TOP_FROZEN_EQUIV_DIR)/frozen/,$(TOP_RTL))" SDC=$(TOP_SDC) \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART_VIEW_LIB)" MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART_VIEW_LEF)" \
	$(SYNTH) --run-record $(TOP_FROZEN_EQUIV_DIR)/synth/synth.run.json $(SYNTH_SCRIPT) 2>&1 | tee $(TOP_FROZEN_EQUIV_DIR)/synth/1_synth.log > /dev/null
	cp $(TOP_FROZEN_EQUIV_DIR)/synth/1_synth.v $(TOP_FROZEN_EQUIV_DIR)/in/net.v
	cp -r $(TOP_FROZEN_EQUIV_DIR)/synth/1_synth.stages $(TOP_FROZEN_EQUIV_DIR)/in/stages
	$(SYNTH) ref --top l1c_top $(addprefix --lib ,$(TOP_EQUIV_LIBS)) -o $(TOP_FROZEN_EQUIV_DIR)/in/ref.v \
	  --findings $(TOP_FROZEN_EQUIV_DIR)/in/ref.findings $(TOP_RTL) 2>&1 | tee $(TOP_FROZEN_EQUIV_DIR)/ref.log > /dev/null
	$(call equiv_job,$(TOP_FROZEN_EQUIV_DIR),l1c_top,$(TOP_EQUIV_LIBS))
	{ echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 300"; } >> $(TOP_FROZEN_EQUIV_DIR)/job.yaml
	cd $(TOP_FROZEN_EQUIV_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log > /dev/null
