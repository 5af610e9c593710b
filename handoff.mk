# HAND-OFF VIEWS
# HANDOFF_DB and the other sources can name another database and its files, so that a recipe
# can be tried before the final one exists.
HANDOFF_DIR        ?= build/handoff/$(REVISION)
HANDOFF_DB         ?= $(FLOW_DIR)/final.odb
HANDOFF_GDS        ?= $(FLOW_DIR)/final.gds
HANDOFF_DEF        ?= $(FLOW_DIR)/final.def
HANDOFF_NETLIST    ?= $(FLOW_DIR)/final.v
HANDOFF_PG_NETLIST ?= $(FLOW_DIR)/final_pg.v
HANDOFF_LOG        := $(HANDOFF_DIR)/log

# The sign-off corners, each with its RC rules.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
corner_rc        = $(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom))
RCX_RULES        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(call corner_rc,$(1)).calibre
CUT_LEF         := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,foyer_t2.gds foyer_t2.v foyer_t2_pg.v foyer_t2.def foyer_t2.lef \
                   foyer_t2_pins.txt func.sdc shift.sdc) \
                 $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/foyer_t2_%.spef) \
                 $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/foyer_t2_%.lib)

# MODEL CHECK
# The first clock-to-output arc of each model must differ between the corners, which it does not
# when a session has loaded more than one corner.
define check_models
	arcs=$$(for corner in $(HANDOFF_CORNERS); do \
	  awk -v corner=$$corner '/timing_type : rising_edge/ {found = 1} found && /values/ {sub(/^ +/, ""); print corner, $$0; exit}' \
	    $(HANDOFF_DIR)/foyer_t2_$$corner.lib; done); \
	echo "$$arcs" | sed 's/^/handoff: first clock-to-output /'; \
	test $$(echo "$$arcs" | awk '{print $$2}' | sort -u | grep -c .) -eq $(words $(HANDOFF_CORNERS)) \
	  || (echo "handoff: the timing models do not differ between corners"; exit 1)
endef

# TARGETS
# make handoff builds the views of cinema and then archive, each in a make of its own. The
# abstracts and pin tables are compared only when both builds passed, because a failed build can
# leave the views of an older run in place. handoff-revision builds one revision's views.
.PHONY: handoff handoff-revision
handoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-revision REVISION=cinema FLOW_DIR=$(SIGNOFF_FLOW_DIR_cinema) || failed="$$failed cinema"; \
	$(MAKE) --no-print-directory handoff-revision REVISION=archive FLOW_DIR=$(SIGNOFF_FLOW_DIR_archive) || failed="$$failed archive"; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL in$$failed, abstracts not compared"; exit 1; fi
	python3 scripts/compare_abstracts.py build/handoff/cinema build/handoff/archive

handoff-revision: $(HANDOFF_VIEWS)
	@$(check_models)
	python3 scripts/model_table.py $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/foyer_t2_%.lib) > $(HANDOFF_DIR)/model_table.rst
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "handoff: %10d %s\n", $$5, $$NF}'

# COPIES OF THE FINAL FILES
# The DEF and netlists are written with the final database, so they follow it.
$(HANDOFF_DIR)/foyer_t2.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/foyer_t2.def: $(HANDOFF_DB) $(wildcard $(HANDOFF_DEF))
	@mkdir -p $(@D)
	cp $(HANDOFF_DEF) $@

$(HANDOFF_DIR)/foyer_t2.v: $(HANDOFF_DB) $(wildcard $(HANDOFF_NETLIST))
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/foyer_t2_pg.v: $(HANDOFF_DB) $(wildcard $(HANDOFF_PG_NETLIST))
	@mkdir -p $(@D)
	cp $(HANDOFF_PG_NETLIST) $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# PIN ORDER
$(HANDOFF_DIR)/foyer_t2_pins.txt: $(HANDOFF_DB) scripts/pin_order.py
	@mkdir -p $(HANDOFF_LOG)
	openroad -python -exit -no_splash scripts/pin_order.py $(HANDOFF_DB) $@.new > $(HANDOFF_LOG)/pins.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG)/pins.log; exit 1)
	@grep "^pin_order:" $(HANDOFF_LOG)/pins.log
	mv $@.new $@

# ABSTRACT LEF
# Every layer that the block uses is obstructed whole, met5 too, because the final layout has
# metal fill between the straps there. The chip grid joins the met5 straps through the supply
# pins. The abstract must give every port of the pin table on its layer.
$(HANDOFF_DIR)/foyer_t2.lef: $(HANDOFF_DB) $(HANDOFF_DIR)/foyer_t2_pins.txt scripts/pin_order.py
	@mkdir -p $(HANDOFF_LOG)
	printf '%s\n' 'read_db $(HANDOFF_DB)' 'write_abstract_lef -bloat_occupied_layers $@.new' > $(HANDOFF_LOG)/lef.tcl
	openroad -exit -no_splash -no_init $(HANDOFF_LOG)/lef.tcl > $(HANDOFF_LOG)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG)/lef.log; exit 1)
	python3 scripts/pin_order.py $(HANDOFF_DIR)/foyer_t2_pins.txt --lef $@.new
	mv $@.new $@

# PARASITICS
# OpenRCX with the PDK's rules for each corner's RC, as sign-off extracts them. The rules and
# the platform's technology LEF hold no via resistance, so the cut layers get the PDK's own
# values first.
$(HANDOFF_DIR)/foyer_t2_%.spef: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_LOG)
	@test -f $(call RCX_RULES,$*) || (echo "no extraction rules $(call RCX_RULES,$*)"; exit 1)
	{ echo 'read_db $(HANDOFF_DB)'; \
	  awk '/^LAYER/ {layer = $$2} /^ *TYPE CUT/ {cut[layer] = 1} /^ *RESISTANCE [0-9.]+ ;/ && cut[layer] \
	    {print "[[ord::get_db_tech] findLayer " layer "] setResistance " $$2}' $(CUT_LEF); \
	  echo 'define_process_corner -ext_model_index 0 $*'; \
	  echo 'extract_parasitics -ext_model_file $(call RCX_RULES,$*)'; \
	  echo 'write_spef $@.new'; } > $(HANDOFF_LOG)/spef_$*.tcl
	openroad -exit -no_splash -no_init -threads $(THREADS) $(HANDOFF_LOG)/spef_$*.tcl > $(HANDOFF_LOG)/spef_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG)/spef_$*.log; exit 1)
	@grep -q '^\*D_NET' $@.new || (echo "$@: no net extracted, see $(HANDOFF_LOG)/spef_$*.log"; exit 1)
	@echo "handoff: $$(grep -c '^\*D_NET' $@.new) nets extracted for $* with $(notdir $(call RCX_RULES,$*))"
	mv $@.new $@

# TIMING MODELS
# One corner per session, because with several corners loaded the fast model gets the slow
# clock-to-output. The SDC is a run-time copy of the functional one without its driving cell,
# which write_timing_model would otherwise count into every arc from an input.
MODEL_SDC := $(HANDOFF_LOG)/func_model.sdc

$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ || (echo "$@ still sets a driving cell"; rm $@; exit 1)

$(HANDOFF_DIR)/foyer_t2_%.lib: $(HANDOFF_DIR)/foyer_t2_%.spef $(MODEL_SDC) $(HANDOFF_DB) flow/common.tcl $(LIB_MACROS)
	@mkdir -p $(HANDOFF_LOG)
	printf '%s\n' 'source flow/common.tcl' 'read_spef $<' \
	  'write_timing_model -library_name foyer_t2_$* -cell_name foyer_t2 $@.new' > $(HANDOFF_LOG)/lib_$*.tcl
	$(OPENROAD_ENV) INPUT_DB=$(HANDOFF_DB) LIB_SLOW=$(SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib SDC=$(MODEL_SDC) CLOCK_TREE_BUILT=1 \
	openroad -exit -no_splash -no_init -threads $(THREADS) $(HANDOFF_LOG)/lib_$*.tcl > $(HANDOFF_LOG)/lib_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOG)/lib_$*.log; exit 1)
	@! grep -E "^(\[ERROR|Error)" $(HANDOFF_LOG)/lib_$*.log
	mv $@.new $@
