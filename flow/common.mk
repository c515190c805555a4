PART_DIR := $(BUILD)/l1c_part
PART_SDC := constraints/l1c_part_func.sdc
TOP_DIR := $(BUILD)/l1c_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, regular first since it gives the flops, taps and fill
VT_FLAVOURS ?= R L SL

vt_name = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))
cell_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib))

SLOW_LIBS := $(call cell_libs,SS)
TYPICAL_LIBS := $(call cell_libs,TT)
FAST_LIBS := $(call cell_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the memories have a typical view only, used at every corner
PART_MACROS := fakeram_256x64 fakeram7_64x28
TOP_MACROS := fakeram7_64x256
PART_MACRO_LEFS := $(foreach m,$(PART_MACROS),$(LEF_DIR)/$(m).lef)
PART_MACRO_LIBS := $(foreach m,$(PART_MACROS),$(LIB_DIR)/$(m).lib)
TOP_MACRO_LEFS := $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)
TOP_MACRO_LIBS := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)

export PLATFORM_DIR TECH_LEF

# the open extractor, which reads the routed wires as sign-off does
export EXTRACT_RUN = openroad -threads $(THREADS) -no_init -no_splash -exit
export CELL_LEFS CELL_GDS SLOW_LIBS TYPICAL_LIBS FAST_LIBS

# sources
COMMON_RTL := rtl/common/l1c_pkg.sv $(filter-out rtl/common/l1c_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

# Content stamps stand in for the inputs of each stage, so a stage reruns when
# what it reads changes and not when a file is only touched or rebuilt alike.
.PHONY: FORCE
FORCE:

define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
