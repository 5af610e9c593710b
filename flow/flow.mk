# SETTINGS
REVISION    ?= cinema
HULL_POINTS ?= 16
THREADS     ?= 8

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

FLOW_DIR    := build/flow
DESIGN_JSON := designs/foyer_t2_$(REVISION).json

# The stand-in top serves only until rtl/foyer_t2.sv is written.
RTL_STUB ?= $(if $(wildcard rtl/foyer_t2.sv),,$(wildcard $(FLOW_DIR)/stub/foyer_t2.sv))

# KIT VIEWS
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW   := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST   := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS     := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LIB_MACROS := $(MACROS:%=$(FLOW_DIR)/lib/%.lib)
LEF_MACROS := $(MACROS:%=$(FLOW_DIR)/lib/%.lef)
export LIB_SLOW LIB_FAST TECH_LEF SC_LEF

# STAGE KEYS
# A key holds the hash of a stage's inputs and settings. It is rewritten only when that
# content changes, so a stage reruns on a changed input and not on a touched file.
define write_key
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha1sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# RUN-TIME COPIES OF THE MEMORY VIEWS
# The Liberty copy drops the 0.04 ns slew limit on address and mask pins, which no cell meets.
# The SDC sets the limit instead. The LEF copy gives every input a gate area, so antenna
# repair sees the nets into the macros.
$(FLOW_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_DIR)/lib/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT/ {print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# SYNTHESIS
SYNTH_DIR    := $(FLOW_DIR)/synth
SYNTH_INPUTS := flow/synth.tcl $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/*.svh) $(RTL_STUB) $(LIB_MACROS)

$(SYNTH_DIR)/synth.key: FORCE | $(LIB_MACROS)
	$(call write_key,$(SYNTH_INPUTS),HULL_POINTS REVISION RTL_STUB)

$(SYNTH_DIR)/foyer_t2.v: $(SYNTH_DIR)/synth.key
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_JSON=$(DESIGN_JSON) HULL_POINTS=$(HULL_POINTS) RTL_STUB=$(RTL_STUB) \
	LIB_MACROS="$(LIB_MACROS)" TMPDIR=/tmp yosys -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log > /dev/null
	python3 flow/cell_report.py $(SYNTH_DIR)/stat.rpt $(SYNTH_DIR)/stat_cells.rpt $(SYNTH_DIR)/cells.rpt

.PHONY: synth
synth: $(SYNTH_DIR)/foyer_t2.v
