SIGNOFF_DIR := $(BUILD)/signoff
VERIF_DIR := $(BUILD)/verif-scripts
SIGNOFF_JOBS ?= 4
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# layout stage the scripts read, the final one once it exists
PART_STAGE ?= $(if $(wildcard $(PART_DIR)/6_final.odb),6_final,3_place)
TOP_STAGE ?= $(if $(wildcard $(TOP_DIR)/6_final.odb),6_final,3_place)
PART_FINAL_GDS ?= $(PART_DIR)/6_final.gds
TOP_FINAL_GDS ?= $(TOP_DIR)/6_final.gds

# whole sign-off: the command at each level, one at a time, then the project's own scripts
.PHONY: signoff signoff-part signoff-top signoff-scripts
# the whole flow first, since the top's run reads the partition's view at every corner and the bump feed points
signoff: flow
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts PART_STAGE=6_final TOP_STAGE=6_final || status=1; \
	exit $$status

signoff-part:
	signoff run signoff/l1c_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/l1c_part

signoff-top:
	signoff run signoff/l1c_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/l1c_top

signoff-scripts: signoff-scan signoff-scan-refuses signoff-xcheck signoff-xcheck-refuses \
	signoff-bist signoff-bist-refuses signoff-flat signoff-flat-refuses signoff-targets signoff-targets-refuses \
	grid-doc-refuses signoff-drop signoff-drop-refuses check-resets check-resets-refuses

# every simulation and layout session already takes SIGNOFF_THREADS, so they run one at a time
.NOTPARALLEL: signoff-scripts signoff-scan signoff-scan-refuses signoff-xcheck signoff-xcheck-refuses \
	signoff-bist signoff-bist-refuses signoff-flat signoff-flat-refuses signoff-targets signoff-targets-refuses grid-doc-refuses \
	signoff-drop signoff-drop-refuses $(VERIF_DIR)/flat/summary.txt $(VERIF_DIR)/flat/bad/refused $(VERIF_DIR)/targets/summary.txt $(VERIF_DIR)/targets/bad/refused

# gate-level cell models
# The kit models only its regular threshold cells. The low and super-low flavours get copies renamed
# at run time, without the primitives that the regular files already define.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(KIT_CELL_DIR)/empty.v
VT_CELLS := $(foreach vt,L SL,$(patsubst $(KIT_CELL_DIR)/%.v,$(VERIF_DIR)/cells/$(vt)/%.v,$(KIT_CELLS)))
NETLIST_CELLS := $(KIT_CELLS) $(VT_CELLS)

$(filter $(VERIF_DIR)/cells/L/%,$(VT_CELLS)): $(VERIF_DIR)/cells/L/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(filter $(VERIF_DIR)/cells/SL/%,$(VT_CELLS)): $(VERIF_DIR)/cells/SL/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

PART_MODELS := model/fakeram_256x64.sv model/fakeram7_64x28.sv
TOP_MODELS := $(PART_MODELS) model/fakeram7_64x256.sv

# netlists written from each level's database
PART_LAYOUT_NETLIST := $(VERIF_DIR)/l1c_part/$(PART_STAGE).v
TOP_LAYOUT_NETLIST := $(VERIF_DIR)/l1c_top/$(TOP_STAGE).v

$(PART_LAYOUT_NETLIST): $(VERIF_DIR)/l1c_part/%.v: $(PART_DIR)/%.odb signoff/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(SIGNOFF_LAYOUT_RUN) signoff/scripts/write_netlist.tcl > $@.log 2>&1

$(TOP_LAYOUT_NETLIST): $(VERIF_DIR)/l1c_top/%.v: $(TOP_DIR)/%.odb signoff/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(SIGNOFF_LAYOUT_RUN) signoff/scripts/write_netlist.tcl > $@.log 2>&1

scan_flops = $$(grep -cE '^ *SDF[A-Za-z0-9_]+ ' $(1))

# scan shift through every chain
# Each run shifts for 1,024 cycles more than the scan flops of the netlists that it reads, which no chain
# can exceed, so every chain's length is found and the last thousand bits compared.
SCAN_BENCH := tests/cases/scan_shift_tb.sv
SCAN_TIMEOUT := timeout 1800

$(VERIF_DIR)/scan/l1c_part.pass: $(PART_LAYOUT_NETLIST) $(SCAN_BENCH) $(NETLIST_CELLS) $(PART_MODELS)
	@mkdir -p $(@D)
	flops=$(call scan_flops,$(PART_LAYOUT_NETLIST)); \
	$(SCAN_TIMEOUT) $(call signoff_sim,scan_shift_tb,,$(VERIF_DIR)/scan/cache_part,$(NETLIST_CELLS) $(PART_MODELS), \
		$(SCAN_BENCH) $(PART_LAYOUT_NETLIST) +cycles=$$((flops + 1024)) +flops=$$flops) > $(@D)/l1c_part.log 2>&1
	grep '^SCAN ' $(@D)/l1c_part.log | sed 's/^/$(PART_STAGE) l1c_part /'
	grep -qx 'SCAN PASS' $(@D)/l1c_part.log
	touch $@

$(VERIF_DIR)/scan/l1c_top.pass: $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST) $(SCAN_BENCH) $(NETLIST_CELLS) $(TOP_MODELS)
	@mkdir -p $(@D)
	top=$(call scan_flops,$(TOP_LAYOUT_NETLIST)); part=$(call scan_flops,$(PART_LAYOUT_NETLIST)); \
	$(SCAN_TIMEOUT) $(call signoff_sim,scan_shift_tb,SCAN_TOP,$(VERIF_DIR)/scan/cache_top,$(NETLIST_CELLS) $(TOP_MODELS), \
		$(SCAN_BENCH) $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST) +cycles=$$((top + part + 1024)) \
		+flops=$$((top + 4 * part))) > $(@D)/l1c_top.log 2>&1
	grep '^SCAN ' $(@D)/l1c_top.log | sed 's/^/$(TOP_STAGE) l1c_top /'
	grep -qx 'SCAN PASS' $(@D)/l1c_top.log
	touch $@

# the same run must refuse a partition netlist in which one chain net is cut
$(VERIF_DIR)/scan/cut/l1c_part.v: $(PART_LAYOUT_NETLIST)
	@mkdir -p $(@D)
	awk '/\.SI\(/ && ++count == 100 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' $< > $@
	! cmp -s $< $@

$(VERIF_DIR)/scan/cut/refused: $(VERIF_DIR)/scan/cut/l1c_part.v $(SCAN_BENCH) $(NETLIST_CELLS) $(PART_MODELS)
	flops=$(call scan_flops,$<); \
	$(SCAN_TIMEOUT) $(call signoff_sim,scan_shift_tb,,$(VERIF_DIR)/scan/cache_cut,$(NETLIST_CELLS) $(PART_MODELS), \
		$(SCAN_BENCH) $< +cycles=$$((flops + 1024)) +flops=$$flops) > $(@D)/cut.log 2>&1
	grep -qx 'SCAN FAIL' $(@D)/cut.log
	grep -E '^SCAN chain [0-9]+ length none|^SCAN FAIL' $(@D)/cut.log | sed 's/^/cut chain net: /'
	touch $@

.PHONY: signoff-scan signoff-scan-refuses
signoff-scan: $(VERIF_DIR)/scan/l1c_part.pass $(VERIF_DIR)/scan/l1c_top.pass
signoff-scan-refuses: $(VERIF_DIR)/scan/cut/refused

# four-state reset check of the top-level RTL
XCHECK_BENCH := tests/cases/reset_x_tb.sv
XCHECK_RTL := $(COMMON_RTL) $(TOP_MODELS) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_CELLS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_TIMEOUT := timeout 600

$(VERIF_DIR)/xcheck/rtl.pass: $(XCHECK_RTL) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	$(XCHECK_TIMEOUT) $(call signoff_sim,reset_x_tb,,$(VERIF_DIR)/xcheck/cache,$(XCHECK_CELLS),$(XCHECK_RTL) $(XCHECK_BENCH)) \
		> $(@D)/rtl.log 2>&1
	grep '^XCHECK ' $(@D)/rtl.log
	grep -qx 'XCHECK PASS' $(@D)/rtl.log
	touch $@

# the check must refuse a copy of the RTL whose March engine leaves bist_fail without a reset
$(VERIF_DIR)/xcheck/bad/l1c_bist_march.sv: rtl/common/l1c_bist_march.sv
	@mkdir -p $(@D)
	sed "/mismatch <= '0;/{n;/fail <= 1'b0;/d}" $< > $@
	! cmp -s $< $@

$(VERIF_DIR)/xcheck/bad/refused: $(VERIF_DIR)/xcheck/bad/l1c_bist_march.sv $(XCHECK_RTL) $(XCHECK_BENCH)
	$(XCHECK_TIMEOUT) $(call signoff_sim,reset_x_tb,,$(VERIF_DIR)/xcheck/cache_bad,$(XCHECK_CELLS), \
		$(patsubst rtl/common/l1c_bist_march.sv,$<,$(XCHECK_RTL)) $(XCHECK_BENCH)) > $(@D)/bad.log 2>&1
	grep -qx 'XCHECK FAIL' $(@D)/bad.log
	grep -m 2 '^XCHECK ' $(@D)/bad.log | sed 's/^/fail without reset: /'
	grep -x 'XCHECK FAIL' $(@D)/bad.log | sed 's/^/fail without reset: /'
	touch $@

.PHONY: signoff-xcheck signoff-xcheck-refuses
signoff-xcheck: $(VERIF_DIR)/xcheck/rtl.pass
signoff-xcheck-refuses: $(VERIF_DIR)/xcheck/bad/refused

# March test on each level's netlist
BIST_BENCH := tests/cases/bist_tb.sv
BIST_STUCK_MODEL := tests/cases/fakeram_256x64_stuck.sv
BIST_TIMEOUT := timeout 1800

$(VERIF_DIR)/bist/l1c_part.pass: $(PART_LAYOUT_NETLIST) $(BIST_BENCH) $(NETLIST_CELLS) $(PART_MODELS)
	@mkdir -p $(@D)
	$(BIST_TIMEOUT) $(call signoff_sim,bist_tb,,$(VERIF_DIR)/bist/cache_part,$(NETLIST_CELLS) $(PART_MODELS), \
		$(BIST_BENCH) $(PART_LAYOUT_NETLIST)) > $(@D)/l1c_part.log 2>&1
	grep '^BIST ' $(@D)/l1c_part.log | sed 's/^/$(PART_STAGE) l1c_part /'
	grep -qx 'BIST PASS' $(@D)/l1c_part.log
	touch $@

$(VERIF_DIR)/bist/l1c_top.pass: $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST) $(BIST_BENCH) $(NETLIST_CELLS) $(TOP_MODELS)
	@mkdir -p $(@D)
	$(BIST_TIMEOUT) $(call signoff_sim,bist_tb,BIST_TOP,$(VERIF_DIR)/bist/cache_top,$(NETLIST_CELLS) $(TOP_MODELS), \
		$(BIST_BENCH) $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST)) > $(@D)/l1c_top.log 2>&1
	grep '^BIST ' $(@D)/l1c_top.log | sed 's/^/$(TOP_STAGE) l1c_top /'
	grep -qx 'BIST PASS' $(@D)/l1c_top.log
	touch $@

# with one data macro's read bit stuck, the same runs must end with bist_fail high
STUCK_PART := u_dcache.g_pair[1].u_pair/g_way[0].u_way
STUCK_TOP := g_part[2].u_part.$(STUCK_PART)

$(VERIF_DIR)/bist/stuck/l1c_part.refused: $(PART_LAYOUT_NETLIST) $(BIST_BENCH) $(BIST_STUCK_MODEL) \
		$(NETLIST_CELLS) $(PART_MODELS)
	@mkdir -p $(@D)
	$(BIST_TIMEOUT) $(call signoff_sim,bist_tb,,$(VERIF_DIR)/bist/cache_part_stuck, \
		$(NETLIST_CELLS) $(BIST_STUCK_MODEL) $(filter-out model/fakeram_256x64.sv,$(PART_MODELS)), \
		$(BIST_BENCH) $(PART_LAYOUT_NETLIST) '+stuck_macro=$(STUCK_PART)') > $(@D)/l1c_part.log 2>&1
	grep -E '^(STUCK|BIST) ' $(@D)/l1c_part.log | sed 's/^/stuck bit in l1c_part: /'
	test $$(grep -c '^STUCK ' $(@D)/l1c_part.log) -eq 1
	grep -qx 'BIST done=1 fail=1 .*' $(@D)/l1c_part.log
	touch $@

$(VERIF_DIR)/bist/stuck/l1c_top.refused: $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST) $(BIST_BENCH) $(BIST_STUCK_MODEL) \
		$(NETLIST_CELLS) $(TOP_MODELS)
	@mkdir -p $(@D)
	$(BIST_TIMEOUT) $(call signoff_sim,bist_tb,BIST_TOP,$(VERIF_DIR)/bist/cache_top_stuck, \
		$(NETLIST_CELLS) $(BIST_STUCK_MODEL) $(filter-out model/fakeram_256x64.sv,$(TOP_MODELS)), \
		$(BIST_BENCH) $(TOP_LAYOUT_NETLIST) $(PART_LAYOUT_NETLIST) '+stuck_macro=$(STUCK_TOP)') > $(@D)/l1c_top.log 2>&1
	grep -E '^(STUCK|BIST) ' $(@D)/l1c_top.log | sed 's/^/stuck bit in l1c_top: /'
	test $$(grep -c '^STUCK ' $(@D)/l1c_top.log) -eq 1
	grep -qx 'BIST done=1 fail=1 .*' $(@D)/l1c_top.log
	touch $@

.PHONY: signoff-bist signoff-bist-refuses
signoff-bist: $(VERIF_DIR)/bist/l1c_part.pass $(VERIF_DIR)/bist/l1c_top.pass
signoff-bist-refuses: $(VERIF_DIR)/bist/stuck/l1c_part.refused $(VERIF_DIR)/bist/stuck/l1c_top.refused

# flat timing of the top with its four partitions, from each level's sign-off netlist and parasitics
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_PART_NETLIST ?= $(SIGNOFF_DIR)/l1c_part/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/l1c_top/layout/final.v
FLAT_PART_SPEF_slow ?= $(SIGNOFF_DIR)/l1c_part/parasitics/SS.spef
FLAT_PART_SPEF_fast ?= $(SIGNOFF_DIR)/l1c_part/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_DIR)/l1c_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_DIR)/l1c_top/parasitics/FF.spef
FLAT_LIBS_slow := $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(PART_MACRO_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS) $(TOP_MACRO_LIBS) $(PART_MACRO_LIBS)
FLAT_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(VERIF_DIR)/flat/$(mode)_$(corner).log))
# The constraints are those that the top's own sign-off applied at the corner, so the port delays count from
# the same reference register among the top's own, as the port budgets do, and not from a partition register.
FLAT_SCENE_slow := SS
FLAT_SCENE_fast := FF
FLAT_SDCS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(SIGNOFF_DIR)/l1c_top/timing/$(mode)/$(FLAT_SCENE_$(corner))/effective.sdc))

FLAT_INPUTS := $(FLAT_PART_NETLIST) $(FLAT_TOP_NETLIST) $(sort $(FLAT_PART_SPEF_slow) $(FLAT_PART_SPEF_fast) \
	$(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast)) $(FLAT_SDCS)
$(eval $(call stamp,$(VERIF_DIR)/flat/inputs.sha,$(FLAT_INPUTS)))

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_LOGS): $(VERIF_DIR)/flat/%.log: $(VERIF_DIR)/flat/inputs.sha signoff/scripts/flat_timing.tcl
	@mkdir -p $(@D)
	MODE=$(flat_mode) CORNER=$(flat_corner) LIBS="$(FLAT_LIBS_$(flat_corner))" \
	SDC=$(SIGNOFF_DIR)/l1c_top/timing/$(flat_mode)/$(FLAT_SCENE_$(flat_corner))/effective.sdc \
	PART_NETLIST=$(FLAT_PART_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	PART_SPEF=$(FLAT_PART_SPEF_$(flat_corner)) TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) REPORT=$(@D)/$*.paths.txt \
	$(SIGNOFF_LAYOUT_RUN) signoff/scripts/flat_timing.tcl > $@.new 2>&1
	grep '^FLAT ' $@.new
	mv $@.new $@

$(VERIF_DIR)/flat/summary.txt: $(FLAT_LOGS) signoff/scripts/flat_summary.tcl
	FLAT_LOGS="$(FLAT_LOGS)" PART_REPORT=$(SIGNOFF_DIR)/l1c_part/report.json \
	tclsh signoff/scripts/flat_summary.tcl > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

# refusal: the functional constraints at FF with 100 ps more hold uncertainty on clk_core must fail
$(VERIF_DIR)/flat/bad/refused: $(VERIF_DIR)/flat/inputs.sha signoff/scripts/flat_timing.tcl signoff/scripts/flat_summary.tcl
	@mkdir -p $(@D)
	sed -E 's/^set_clock_uncertainty -hold 0\.010000 clk_core$$/set_clock_uncertainty -hold 0.110000 clk_core/' \
		$(SIGNOFF_DIR)/l1c_top/timing/func/FF/effective.sdc > $(@D)/effective.sdc
	grep -qx 'set_clock_uncertainty -hold 0.110000 clk_core' $(@D)/effective.sdc
	MODE=func CORNER=fast LIBS="$(FLAT_LIBS_fast)" SDC=$(@D)/effective.sdc \
	PART_NETLIST=$(FLAT_PART_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	PART_SPEF=$(FLAT_PART_SPEF_fast) TOP_SPEF=$(FLAT_TOP_SPEF_fast) REPORT=$(@D)/func_fast.paths.txt \
	$(SIGNOFF_LAYOUT_RUN) signoff/scripts/flat_timing.tcl > $(@D)/func_fast.log 2>&1
	grep '^FLAT ' $(@D)/func_fast.log
	FLAT_LOGS="$(@D)/func_fast.log" PART_REPORT=$(SIGNOFF_DIR)/l1c_part/report.json \
	tclsh signoff/scripts/flat_summary.tcl > $(@D)/summary.txt; test $$? -eq 1
	grep -E '^func +fast +hold +-' $(@D)/summary.txt
	touch $@

.PHONY: signoff-flat signoff-flat-refuses
signoff-flat: $(VERIF_DIR)/flat/summary.txt
signoff-flat-refuses: $(VERIF_DIR)/flat/bad/refused

# targets that neither the command nor the floorplan check judges after routing
FLOORPLAN_CHECK := flow/checks/floorplan.tcl
TOP_LEFS = $(TOP_MACRO_LEFS) $(PART_VIEW_LEF)

$(VERIF_DIR)/targets/l1c_part.check.log: $(PART_DIR)/$(PART_STAGE).def $(FLOORPLAN_CHECK)
	@mkdir -p $(@D)
	-LEVEL=l1c_part DEF=$< MACRO_LEFS="$(PART_MACRO_LEFS)" $(OPENROAD_RUN) $(FLOORPLAN_CHECK) > $@ 2>&1

$(VERIF_DIR)/targets/l1c_top.check.log: $(TOP_DIR)/$(TOP_STAGE).def $(FLOORPLAN_CHECK)
	@mkdir -p $(@D)
	-LEVEL=l1c_top DEF=$< MACRO_LEFS="$(TOP_LEFS)" $(OPENROAD_RUN) $(FLOORPLAN_CHECK) > $@ 2>&1

$(VERIF_DIR)/targets/summary.txt: $(VERIF_DIR)/targets/l1c_part.check.log $(VERIF_DIR)/targets/l1c_top.check.log \
		$(HANDOFF_DIR)/grid/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst signoff/scripts/targets.tcl
	L1C_PART_CHECK=$(VERIF_DIR)/targets/l1c_part.check.log L1C_TOP_CHECK=$(VERIF_DIR)/targets/l1c_top.check.log \
	GRID_REPORTS="$(HANDOFF_DIR)/grid/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst" \
	tclsh signoff/scripts/targets.tcl > $@.new 2>&1; status=$$?; \
	echo "layouts: l1c_part $(PART_STAGE), l1c_top $(TOP_STAGE)"; cat $@.new; mv $@.new $@; exit $$status

# refusal: the partition at 61.9% and its grid report without straps must both fail
$(VERIF_DIR)/targets/bad/refused: $(VERIF_DIR)/targets/l1c_part.check.log $(VERIF_DIR)/targets/l1c_top.check.log \
		$(HANDOFF_DIR)/grid/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst signoff/scripts/targets.tcl
	@mkdir -p $(@D)
	sed -E 's/^(PASS|FAIL)( +utilization +)[0-9.]+%/\1\261.9%/' $(VERIF_DIR)/targets/l1c_part.check.log > $(@D)/l1c_part.check.log
	grep -qE '^(PASS|FAIL) +utilization +61.9%' $(@D)/l1c_part.check.log
	grep -vE '^ *"M[0-9]+", "(VDD|VSS)",' $(HANDOFF_DIR)/grid/l1c_part.rst > $(@D)/l1c_part.rst
	L1C_PART_CHECK=$(@D)/l1c_part.check.log L1C_TOP_CHECK=$(VERIF_DIR)/targets/l1c_top.check.log \
	GRID_REPORTS="$(@D)/l1c_part.rst $(HANDOFF_DIR)/grid/l1c_top.rst" \
	tclsh signoff/scripts/targets.tcl > $(@D)/summary.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL +utilization l1c_part|^FAIL +grid l1c_part' $(@D)/summary.txt
	test $$(grep -cE '^FAIL +utilization l1c_part|^FAIL +grid l1c_part' $(@D)/summary.txt) -eq 2
	touch $@

.PHONY: signoff-targets signoff-targets-refuses
signoff-targets: $(VERIF_DIR)/targets/summary.txt
signoff-targets-refuses: $(VERIF_DIR)/targets/bad/refused

include signoff/drop.mk

# one first stage for each asynchronous reset pin and clock domain, in each level's synthesized netlist
RESET_CHECK := signoff/scripts/reset_stages.tcl
RESET_LIBS_l1c_part := $(SLOW_LIBS) $(PART_MACRO_LIBS)
RESET_LIBS_l1c_top := $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(PART_DIR)/l1c_part_slow.lib
reset_stage_run = LIBS="$(RESET_LIBS_$(2))" NETLIST=$(1) DESIGN=$(2) RESET_PINS="$(3)" CLOCKS="$(4)" BLOCKS="l1c_part" \
	$(SIGNOFF_LAYOUT_RUN) $(RESET_CHECK)

$(VERIF_DIR)/resets/l1c_part.log: $(PART_DIR)/1_synth.v $(RESET_CHECK)
	@mkdir -p $(@D)
	$(call reset_stage_run,$<,l1c_part,rst_core_n,clk_core) > $@.new 2>&1; grep '^RESET' $@.new; mv $@.new $@
	grep -qx 'RESET PASS' $@

$(VERIF_DIR)/resets/l1c_top.log: $(TOP_DIR)/1_synth.v $(PART_DIR)/l1c_part_slow.lib $(RESET_CHECK)
	@mkdir -p $(@D)
	$(call reset_stage_run,$<,l1c_top,rst_core_n rst_fabric_n,clk_core clk_fabric) > $@.new 2>&1; grep '^RESET' $@.new; mv $@.new $@
	grep -qx 'RESET PASS' $@

# the same run must refuse a top netlist in which the fabric reset's first stage has a twin
$(VERIF_DIR)/resets/bad/l1c_top.v: $(TOP_DIR)/1_synth.v
	@mkdir -p $(@D)
	awk '/^  DFFHQNx[0-9]_ASAP7_75t_[A-Z]+ \\u_fabric_reset\.reset_stage1\$$_DFF_P_  \(/ { copy = 1; twin = "" } \
		copy { line = $$0; sub(/reset_stage1\$$_DFF_P_ /, "reset_stage1_twin ", line); sub(/\.QN\([^)]*\)/, ".QN()", line); twin = twin line "\n" } \
		{ print } copy && /\);/ { copy = 0; printf "%s", twin; done = 1 } END { exit !done }' $< > $@

$(VERIF_DIR)/resets/bad/refused: $(VERIF_DIR)/resets/bad/l1c_top.v $(PART_DIR)/l1c_part_slow.lib $(RESET_CHECK)
	$(call reset_stage_run,$<,l1c_top,rst_core_n rst_fabric_n,clk_core clk_fabric) > $(@D)/l1c_top.log 2>&1; \
	grep '^RESET' $(@D)/l1c_top.log | sed 's/^/twin first stage: /'
	grep -qx 'RESET FAIL' $(@D)/l1c_top.log
	grep -q '^RESET rst_fabric_n clk_fabric 2 first stages' $(@D)/l1c_top.log
	touch $@

.PHONY: check-resets check-resets-refuses
check-resets: $(VERIF_DIR)/resets/l1c_part.log $(VERIF_DIR)/resets/l1c_top.log
check-resets-refuses: $(VERIF_DIR)/resets/bad/refused
CI_TARGETS += check-resets check-resets-refuses
