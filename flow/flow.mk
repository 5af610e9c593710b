# SETTINGS
REVISION    ?= cinema
HULL_POINTS ?= 12
THREADS     ?= 8

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

FLOW_DIR    ?= build/flow
DESIGN_JSON := designs/foyer_t2_$(REVISION).json

# The RTL list is the design file's. A stand-in top with the memory wrappers serves only
# until rtl/foyer_t2.sv is written.
RTL_STUB  ?= $(if $(wildcard rtl/foyer_t2.sv),,$(wildcard $(FLOW_DIR)/stub/foyer_t2.sv))
RTL_FILES := $(if $(RTL_STUB),rtl/foyer_t2_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_512x32.sv $(RTL_STUB),\
               $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')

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
# content changes, so a stage reruns on a changed input and not on a touched file. Files in the
# build folder are named from it, so that FLOW_DIR may be spelt as a relative or an absolute
# path.
define write_key
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha1sum $(1) \
	  | awk -v dir='$(FLOW_DIR)/' '{ if (index($$2, dir) == 1) $$2 = "FLOW_DIR/" substr($$2, length(dir) + 1); print $$1 "  " $$2 }'; } > $@.new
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
SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES) $(wildcard rtl/*.svh) $(LIB_MACROS)

$(SYNTH_DIR)/synth.key: FORCE | $(LIB_MACROS)
	$(call write_key,$(SYNTH_INPUTS),HULL_POINTS REVISION RTL_DEFINES)

$(SYNTH_DIR)/foyer_t2.v: $(SYNTH_DIR)/synth.key
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" HULL_POINTS=$(HULL_POINTS) \
	LIB_MACROS="$(LIB_MACROS)" TMPDIR=/tmp yosys -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log > /dev/null
	python3 flow/cell_report.py $(SYNTH_DIR)/stat.rpt $(SYNTH_DIR)/stat_cells.rpt $(SYNTH_DIR)/cells.rpt

.PHONY: synth
synth: $(SYNTH_DIR)/foyer_t2.v

# FLOORPLAN
# The outline is set from the archive revision's standard-cell area at the floorplan stage,
# scan flip-flops and taps included, at the archive utilization (derived in the specification,
# section Floorplan, from build/arch/pdn.odb of the archive synthesis at RTL 704e30f).
CELL_AREA_ARCHIVE  := 560685
UTILIZATION        := 0.47
ASPECT             := 1.5
MACRO_HALO         := 10
SOUTH_STREET       ?= 60
FLOORPLAN_INPUTS   := flow/floorplan.py flow/pins.py $(SYNTH_DIR)/foyer_t2.v $(LEF_MACROS)
export CELL_AREA_ARCHIVE UTILIZATION ASPECT MACRO_HALO SOUTH_STREET

$(FLOW_DIR)/floorplan.key: FORCE | $(SYNTH_DIR)/foyer_t2.v $(LEF_MACROS)
	$(call write_key,$(FLOORPLAN_INPUTS),CELL_AREA_ARCHIVE UTILIZATION ASPECT MACRO_HALO SOUTH_STREET)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	NETLIST=$(SYNTH_DIR)/foyer_t2.v LEF_MACROS="$(LEF_MACROS)" OUTPUT_DB=$@ \
	openroad -python -exit -no_splash flow/floorplan.py > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	@grep -E "^(floorplan|pins):" $(FLOW_DIR)/floorplan.log

.PHONY: floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

# OPENROAD STAGES
# Each stage reads the database of the one before and writes its own.
OPENROAD_ENV = THREADS=$(THREADS) LEF_MACROS="$(LEF_MACROS)" LIB_MACROS="$(LIB_MACROS)"
define run_openroad
	$(OPENROAD_ENV) INPUT_DB=$(1) OUTPUT_DB=$@ $(3) \
	openroad -exit -no_splash -no_init -threads $(THREADS) $(2) > $(@:.odb=.log) 2>&1 \
	  || (tail -30 $(@:.odb=.log); exit 1)
endef

# A routing stage that stops on a pin without an access point (DRT-1231) names it in
# reports/NAME_blocked.txt, and make runs the stage again, whose next attempt routes that
# pin's net again, up to ROUTE_ATTEMPTS in all.
ROUTE_ATTEMPTS ?= 6
define run_openroad_attempts
	@mkdir -p $(FLOW_DIR)/reports; rm -f $(FLOW_DIR)/reports/$(3)_blocked.txt
	@for attempt in $$(seq $(ROUTE_ATTEMPTS)); do \
	  echo "$(3): attempt $$attempt"; \
	  $(OPENROAD_ENV) INPUT_DB=$(1) OUTPUT_DB=$@ $(4) \
	    openroad -exit -no_splash -no_init -threads $(THREADS) $(2) > $(@:.odb=.log) 2>&1 && exit 0; \
	  cp $(@:.odb=.log) $(@:.odb=_$$attempt.log); \
	  grep -qE "^(antenna|antenna_mend|eco): blocked" $(@:.odb=.log) || { tail -30 $(@:.odb=.log); exit 1; }; \
	done; echo "$(3): still blocked after $(ROUTE_ATTEMPTS) attempts"; exit 1
endef

# SCAN REPLACEMENT
$(FLOW_DIR)/scan.key: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call write_key,flow/scan_replace.py $(FLOW_DIR)/floorplan.odb,)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.key
	$(call run_openroad,$(FLOW_DIR)/floorplan.odb,-python flow/scan_replace.py)
	@grep "^scan:" $(@:.odb=.log) | tail -1

# TAPS AND POWER GRID
$(FLOW_DIR)/pdn.key: FORCE | $(FLOW_DIR)/scan.odb
	$(call write_key,flow/pdn.tcl flow/common.tcl $(FLOW_DIR)/scan.odb,MACRO_HALO)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key
	$(call run_openroad,$(FLOW_DIR)/scan.odb,flow/pdn.tcl)

.PHONY: pdn
pdn: $(FLOW_DIR)/pdn.odb

# GLOBAL PLACEMENT
PLACE_DENSITY ?= 0.70
SDC_FUNC      := constraints/func.sdc

# Placement screens of each revision (flow/global_place.tcl). Both have one at 45% over the
# south street at the east gap's mouth, under the west end of the readback memory, where the
# readback's logic left met3 one track short at the first global route of 7db05d9 (cells at 64%
# of the area there), and one at 35% over the south street under the staging memory, which
# keeps the street's long nets in it. archive took that one first, where the spill writer's
# PLT logic crowded the street and sent the clock root net round through the band. In cinema
# the east screen alone pushed the readback's logic west into that street (43% of its area
# against 35%), and its trunk, feeder and address nets went over the staging memory (1,975
# gcell edges over). archive also has one at 50% over the channel under the state memory,
# where its global route overflowed (runs/closure.rst), and from f10619f one at 50% over the
# channel above it: archive's first global route of f10619f overflowed on 266 gcell edges, most of
# them in the two channels at the state memory's west end (x 1,630 to 1,760 um), and the screen
# above took the two-dimensional overflow to one gcell (runs/precinct-contexts.rst). archive has
# two more at 85% under the west end of the north row (x 10 to 300 um and 576 to 800 um, y 800 um
# to the top edge), where the repairs after placement packed the cells to 80 to 105% of the area
# and detailed routing of f10619f stopped at 3,700 violations there (runs/precinct-contexts.rst).
PLACE_SCREENS_cinema  ?= 757.16 0 1440.26 63.66 35 1472 0 1750 63.66 45
PLACE_SCREENS_archive ?= 10.12 800 300 1000.4 85 575.92 800 800 1000.4 85 1577.92 955.6 2077.7 1000.4 50 1577.92 500.2 2077.7 538.1 50 757.16 0 1440.26 63.66 35 1472 0 1750 63.66 45
PLACE_SCREENS         := $(PLACE_SCREENS_$(REVISION))

$(FLOW_DIR)/gplace.key: FORCE | $(FLOW_DIR)/pdn.odb
	$(call write_key,flow/global_place.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/pdn.odb,PLACE_DENSITY PLACE_SCREENS)

$(FLOW_DIR)/gplace.odb: $(FLOW_DIR)/gplace.key
	$(call run_openroad,$(FLOW_DIR)/pdn.odb,flow/global_place.tcl,SDC=$(SDC_FUNC) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SCREENS="$(PLACE_SCREENS)")

.PHONY: gplace
gplace: $(FLOW_DIR)/gplace.odb

# SCAN CHAINS
$(FLOW_DIR)/stitch.key: FORCE | $(FLOW_DIR)/gplace.odb
	$(call write_key,flow/scan_stitch.py $(FLOW_DIR)/gplace.odb,)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.key
	$(call run_openroad,$(FLOW_DIR)/gplace.odb,-python flow/scan_stitch.py,CHAIN_FILE=$(FLOW_DIR)/scan_chains.txt)
	@grep "^scan:" $(@:.odb=.log)

.PHONY: stitch
stitch: $(FLOW_DIR)/stitch.odb

# PORT BUFFERS AND ELECTRICAL REPAIR
$(FLOW_DIR)/resize.key: FORCE | $(FLOW_DIR)/stitch.odb
	$(call write_key,flow/resize.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/stitch.odb,)

$(FLOW_DIR)/resize.odb: $(FLOW_DIR)/resize.key
	$(call run_openroad,$(FLOW_DIR)/stitch.odb,flow/resize.tcl,SDC=$(SDC_FUNC))

# DETAILED PLACEMENT
# PAD_CONE_REGS names registers (a regular expression) whose combinational fan-in cone gets
# PAD_CONE_DPL sites of padding on each side at every legalization up to the global route
# (flow/common.tcl, set_legal_padding). Neither revision uses it: a site a side for the header
# coder's bit-string cone (u_header_coder\.b2_bits, flow f86d82e) raised cinema's route_first
# violations in that spot from 1,448 to 3,552 (4,530 in all against 2,131), since the cone's own
# nets fill the spot's tracks and a wider cone only lengthens them (runs/closure.rst, section
# Routes of f86d82e). Global placement has no padding of single cells.
PAD_CONE_REGS ?=
PAD_CONE_DPL  ?= 1
export PAD_CONE_REGS PAD_CONE_DPL

$(FLOW_DIR)/dplace.key: FORCE | $(FLOW_DIR)/resize.odb
	$(call write_key,flow/detail_place.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/resize.odb,PAD_CONE_REGS PAD_CONE_DPL)

$(FLOW_DIR)/dplace.odb: $(FLOW_DIR)/dplace.key
	$(call run_openroad,$(FLOW_DIR)/resize.odb,flow/detail_place.tcl,SDC=$(SDC_FUNC))

.PHONY: place
place: $(FLOW_DIR)/dplace.odb

# CLOCK TRUNK AND TREE
# The trunk is placed by script from the floorplan, and clock tree synthesis builds the tree
# below its taps and below every clock gate.
# The trunk's non-default rule is off: with overflow left, global routing restarts for every
# net that carries it.
CLOCK_TRUNK_NDR ?= 0

$(FLOW_DIR)/cts.key: FORCE | $(FLOW_DIR)/dplace.odb
	$(call write_key,flow/clock_tree.py flow/clock_balance.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/dplace.odb,MACRO_HALO CLOCK_TRUNK_NDR PAD_CONE_REGS PAD_CONE_DPL)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	$(call run_openroad,$(FLOW_DIR)/dplace.odb,-python flow/clock_tree.py,SDC=$(SDC_FUNC) CLOCK_TRUNK_NDR=$(CLOCK_TRUNK_NDR))
	@grep "^clock:" $(@:.odb=.log) | head -3

.PHONY: cts
cts: $(FLOW_DIR)/cts.odb

# CHANNEL BUFFERS
# Every net that crosses a macro row gets a buffer in one of the row's gaps, once the tree has
# added its gate enables and scan enable branches.
$(FLOW_DIR)/gaps.key: FORCE | $(FLOW_DIR)/cts.odb
	$(call write_key,flow/gap_buffers.py flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/cts.odb,MACRO_HALO PAD_CONE_REGS PAD_CONE_DPL)

$(FLOW_DIR)/gaps.odb: $(FLOW_DIR)/gaps.key
	$(call run_openroad,$(FLOW_DIR)/cts.odb,-python flow/gap_buffers.py,SDC=$(SDC_FUNC))
	@grep "^gaps:" $(@:.odb=.log)

# TIMING REPAIR AFTER THE TREE
# The SDC is read again with the tree built. Setup is repaired at the slow corner and hold at
# both, first against the functional constraints, then against the shift constraints.
SETUP_MARGIN := 0.10
# Placement parasitics read up to 2.2 ns better than global-route ones on the longest nets (the
# header coder's queue enable: +0.37 against -1.80 ns, flow 0c13fd4), and repair on global
# routes with overflow left took over 25 minutes without ending a pass. Repair after the tree
# therefore works to a margin of 1.0 ns.
TREE_SETUP_MARGIN := 1.00
HOLD_MARGIN  := 0.05
SDC_SHIFT    := constraints/shift.sdc
POST_CTS_ENV := CORNERS="slow fast" CLOCK_TREE_BUILT=1 SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

$(FLOW_DIR)/cts_repair.key: FORCE | $(FLOW_DIR)/gaps.odb
	$(call write_key,flow/cts_repair.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/gaps.odb,TREE_SETUP_MARGIN HOLD_MARGIN PAD_CONE_REGS PAD_CONE_DPL)

$(FLOW_DIR)/cts_repair.odb: $(FLOW_DIR)/cts_repair.key
	$(call run_openroad,$(FLOW_DIR)/gaps.odb,flow/cts_repair.tcl,SDC=$(SDC_FUNC) $(POST_CTS_ENV) SETUP_MARGIN=$(TREE_SETUP_MARGIN))

$(FLOW_DIR)/shift_hold.key: FORCE | $(FLOW_DIR)/cts_repair.odb
	$(call write_key,flow/shift_hold.tcl flow/common.tcl $(SDC_SHIFT) $(FLOW_DIR)/cts_repair.odb,HOLD_MARGIN PAD_CONE_REGS PAD_CONE_DPL)

$(FLOW_DIR)/shift_hold.odb: $(FLOW_DIR)/shift_hold.key
	$(call run_openroad,$(FLOW_DIR)/cts_repair.odb,flow/shift_hold.tcl,SDC=$(SDC_SHIFT) $(POST_CTS_ENV))

# GLOBAL ROUTE
# archive's first global route of f10619f with the flow of d8850d7 (synthesis without state-machine
# recoding and the two 85% screens under the north row) left 144 gcell edges over by one track
# each in 40 gcells: in the south street at the bottom mouths of both south gaps (x 635 to 690
# and 1,394 to 1,456 um) and at the top mouth of the west gap, which holds 140 channel buffers
# against its share of 127 (268 nets cross the south row, 255 fit the two gaps' shares). It goes
# on to detailed routing with that overflow, and the run record says so (runs/final-rtl-layouts.rst).
GRT_ALLOW_CONGESTION_cinema  := 0
GRT_ALLOW_CONGESTION_archive := 1
GRT_ALLOW_CONGESTION ?= $(GRT_ALLOW_CONGESTION_$(REVISION))
GRT_REPAIR           ?= 1
GRT_ANTENNA_ITERATIONS ?= 5
# Slew and load are repaired at global route to 30% inside their limits. The ECO round of the
# 8109e88 route, on extraction at ss and after the antenna diodes, found 1,028 slew and 52 load
# violations at a 10% margin, and its 904 resized cells left a detailed route that converged
# too slowly to finish. At 30% the global-route stage resized 2,832 cells and added 559 buffers
# (utilization 52.9% to 54.5%). archive, at 57.5% after the stage without this repair (8109e88)
# where cinema stood at 52.9%, gets 15%: at 30% (and at 0%) its repair_design stopped in
# GRT-0232 at a reroute in the channel under the state memory (41e4b78, aca09d9); at 15% the
# repair passes, though archive's stage still fails after it (runs/closure.rst). The ECO
# round repairs both revisions to the limits on the routed wires.
GRT_MARGIN_cinema  := 30
GRT_MARGIN_archive := 15
GRT_SLEW_MARGIN ?= $(GRT_MARGIN_$(REVISION))
GRT_CAP_MARGIN  ?= $(GRT_MARGIN_$(REVISION))
# Region adjustments of the global route (flow/grt_layers.tcl, read by every stage that routes
# globally). cinema offers 30% fewer of met3's tracks over the header coder's bit string, so that
# nets that only pass over it go round and leave met3 to the cone's own nets (finding K11): its
# route_first then left 1,114 violations, 394 of them in the spot, against 2,131 and 1,448, in
# 50 minutes against 96 (runs/closure.rst, section Routes of f86d82e). archive gets the same over
# its own bit string, which lies further west (cells at x 1,021 to 1,214 um, y 597 to 703 um, 5th
# to 95th percentile): 75 of the 228 violations that its route left after 7 + 14 passes lay there.
GRT_REGIONS_cinema  ?= 1100 600 1300 730 met3 0.3
# From f10619f archive's adjustment is 15%: with the new screen, 30% left 117 edges over on met3
# and met4 after layer assignment, 15% none (and no adjustment 166, so the router's result
# moves with small changes here; runs/precinct-contexts.rst).
GRT_REGIONS_archive ?= 1000 590 1230 720 met3 0.15
GRT_REGIONS         := $(GRT_REGIONS_$(REVISION))
export GRT_REGIONS

$(FLOW_DIR)/grt.key: FORCE | $(FLOW_DIR)/shift_hold.odb
	$(call write_key,flow/global_route.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/shift_hold.odb,SETUP_MARGIN HOLD_MARGIN PAD_CONE_REGS PAD_CONE_DPL GRT_ALLOW_CONGESTION GRT_REPAIR GRT_ANTENNA_ITERATIONS GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_REGIONS)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.key
	$(call run_openroad,$(FLOW_DIR)/shift_hold.odb,flow/global_route.tcl,SDC=$(SDC_FUNC) $(POST_CTS_ENV) \
	  REPORT_DIR=$(FLOW_DIR)/reports GUIDE_FILE=$(FLOW_DIR)/route.guide GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION) \
	  GRT_REPAIR=$(GRT_REPAIR) GRT_ANTENNA_ITERATIONS=$(GRT_ANTENNA_ITERATIONS) \
	  GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN) GRT_CAP_MARGIN=$(GRT_CAP_MARGIN))

.PHONY: grt
grt: $(FLOW_DIR)/grt.odb

# DETAILED ROUTE
# The route runs in parts that each write a database, so that a session that ends mid-route
# keeps what was done. route_first takes the global route through the router's iterations 0 to
# DRT_FIRST_ITER. route goes on from its wires in chunks, each through iterations 0 to
# DRT_CHUNK_END of the router's schedule (the router keeps the wires it finds and works on their
# violations, as in the ECO rounds), up to DRT_CHUNKS, and ends at the first chunk that leaves no
# violation or after the last. cinema's single route of 3ac07b9 had 7 violations after its 35th
# pass and 2 to 6 from the 36th to about the 42nd; its first 12 passes took 2 h 50 min on 15
# cores and the later ones 8 to 17 minutes each, mostly on one core. cinema's route of efee026
# (one part of 31 passes after route_first) spent 77 minutes of its 24th pass on one worker over
# the header coder's bit string, which the padding above now spreads (finding K11). The antenna
# stage and the ECO rounds route the nets of leftover violations again (runs/closure.rst).
DRT_FIRST_ITER ?= 6
DRT_CHUNK_END  ?= 13
DRT_CHUNKS     ?= 3

$(FLOW_DIR)/route_first.key: FORCE | $(FLOW_DIR)/grt.odb
	$(call write_key,flow/detail_route.tcl flow/common.tcl $(FLOW_DIR)/grt.odb $(FLOW_DIR)/route.guide,DRT_FIRST_ITER)

$(FLOW_DIR)/route_first.odb: $(FLOW_DIR)/route_first.key
	$(call run_openroad,$(FLOW_DIR)/grt.odb,flow/detail_route.tcl,SDC=$(SDC_FUNC) $(POST_CTS_ENV) \
	  REPORT_DIR=$(FLOW_DIR)/reports GUIDE_FILE=$(FLOW_DIR)/route.guide DRT_END_ITER=$(DRT_FIRST_ITER) \
	  DRT_REPORT=route_first_drt.rpt)

$(FLOW_DIR)/route.key: FORCE | $(FLOW_DIR)/route_first.odb
	$(call write_key,flow/detail_route.tcl flow/common.tcl $(FLOW_DIR)/route_first.odb $(FLOW_DIR)/route.guide,DRT_CHUNK_END DRT_CHUNKS)

# A route that goes on from routed wires can stop in its first pass on a pin without an access
# point (DRT-1231): archive's route of 0e07cba stopped so on two reset pins (RESET_B) whose nets
# route_first had routed. The chunk's next attempt starts from a copy of the chunk's input
# without the wires of every net so named (it is routed again from its guides), up to
# ROUTE_ATTEMPTS in all. A stop for any other reason fails the stage. From the second chunk on,
# the copy also leaves out the wires of every net in the violations that the chunk before left:
# a chunk restarts the router's schedule at its mildest costs, and archive's second chunk without
# this brought its 228 violations only to 206 in 9 passes (runs/closure.rst). The copy is written
# by the Tcl below, which the recipe writes to reports/route_unblock.tcl.
define ROUTE_UNBLOCK_TCL
read_db $$::env(INPUT_DB)
set block [ord::get_db_block]
set nets [dict create]
if {$$::env(BLOCKED_FILE) ne "" && [file exists $$::env(BLOCKED_FILE)]} {
  set stream [open $$::env(BLOCKED_FILE)]
  set entries [lsort -unique [split [string trim [read $$stream]] "\n"]]
  close $$stream
  foreach entry $$entries {
    if {![regexp {^(\S+)/(\S+)$$} $$entry -> inst_name pin]} {
      error "route: cannot read the blocked pin '$$entry'"
    }
    set inst [$$block findInst $$inst_name]
    if {$$inst eq "NULL"} {
      error "route: no instance $$inst_name"
    }
    set net [[$$inst findITerm $$pin] getNet]
    dict set nets [$$net getName] $$net
    puts "route: blocked pin $$entry, net [$$net getName]"
  }
}
if {$$::env(RIPUP_REPORT) ne ""} {
  set stream [open $$::env(RIPUP_REPORT)]
  set text [read $$stream]
  close $$stream
  set count 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $$text] {
    set net [$$block findNet $$name]
    if {$$net eq "NULL"} {
      error "route: net $$name of $$::env(RIPUP_REPORT) not found"
    }
    if {![$$net isSpecial]} {
      dict set nets $$name $$net
      incr count
    }
  }
  puts "route: [regexp -all {violation type} $$text] violations in [file tail $$::env(RIPUP_REPORT)]"
}
set removed 0
dict for {name net} $$nets {
  set wire [$$net getWire]
  if {$$wire ne "NULL"} {
    odb::dbWire_destroy $$wire
    incr removed
  }
}
puts "route: wires of $$removed nets removed"
write_db $$::env(OUTPUT_DB)
endef

# Each chunk writes route_cN.odb, its log, its violation report (reports/route_cN_drt.rpt) and a
# copy of the stage key (route_cN.key). A chunk whose key copy equals route.key is kept, so a
# stage stopped between chunks goes on from the last chunk written with the same inputs. route.odb
# is the last chunk's database, and reports/drt_violations.rpt its report.
define ROUTE_CHUNKS_SH
input=$(FLOW_DIR)/route_first.odb; first=1; left=; \
for chunk in $$(seq $(DRT_CHUNKS)); do \
  if [ -f $(FLOW_DIR)/route_c$$chunk.odb ] && cmp -s $(FLOW_DIR)/route_c$$chunk.key $(FLOW_DIR)/route.key; then \
    input=$(FLOW_DIR)/route_c$$chunk.odb; first=$$((chunk + 1)); left=$$(cat $(FLOW_DIR)/route_c$$chunk.left); \
    echo "route: chunk $$chunk kept ($$left violations)"; \
  else break; fi; \
done; \
for chunk in $$(seq $$first $(DRT_CHUNKS)); do \
  [ "$$left" = 0 ] && break; \
  out=$(FLOW_DIR)/route_c$$chunk.odb; log=$(FLOW_DIR)/route_c$$chunk.log; \
  rm -f $(FLOW_DIR)/route_c$$chunk.key $(FLOW_DIR)/reports/route_c$${chunk}_blocked.txt; \
  ripup=; [ $$chunk -gt 1 ] && ripup=$(FLOW_DIR)/reports/route_c$$((chunk - 1))_drt.rpt; \
  blocked=; attempt=1; \
  while true; do \
    source=$$input; \
    if [ -n "$$ripup$$blocked" ]; then \
      INPUT_DB=$$input OUTPUT_DB=$(FLOW_DIR)/route_unblocked.odb BLOCKED_FILE=$$blocked RIPUP_REPORT=$$ripup \
        openroad -exit -no_splash -no_init $(FLOW_DIR)/reports/route_unblock.tcl > $(FLOW_DIR)/route_unblock.log 2>&1 \
        || { tail -20 $(FLOW_DIR)/route_unblock.log; exit 1; }; \
      grep "^route:" $(FLOW_DIR)/route_unblock.log; \
      source=$(FLOW_DIR)/route_unblocked.odb; \
    fi; \
    echo "route: chunk $$chunk attempt $$attempt from $$source"; \
    $(OPENROAD_ENV) INPUT_DB=$$source OUTPUT_DB=$$out SDC=$(SDC_FUNC) $(POST_CTS_ENV) \
      REPORT_DIR=$(FLOW_DIR)/reports GUIDE_FILE=$(FLOW_DIR)/route.guide DRT_END_ITER=$(DRT_CHUNK_END) \
      DRT_REPORT=route_c$${chunk}_drt.rpt \
      openroad -exit -no_splash -no_init -threads $(THREADS) flow/detail_route.tcl > $$log 2>&1 && break; \
    cp $$log $(FLOW_DIR)/route_c$${chunk}_$$attempt.log; \
    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
    if [ -z "$$pins" ]; then tail -30 $$log; exit 1; fi; \
    if [ $$attempt -ge $(ROUTE_ATTEMPTS) ]; then echo "route: chunk $$chunk still blocked after $(ROUTE_ATTEMPTS) attempts"; exit 1; fi; \
    echo "$$pins" | sed 's/^/route: blocked /'; \
    echo "$$pins" >> $(FLOW_DIR)/reports/route_c$${chunk}_blocked.txt; \
    blocked=$(FLOW_DIR)/reports/route_c$${chunk}_blocked.txt; attempt=$$((attempt + 1)); \
  done; \
  left=$$(sed -n 's/^\[INFO DRT-0199\] *Number of violations = \([0-9]*\)\.$$/\1/p' $$log | tail -1); \
  if [ -z "$$left" ]; then echo "route: chunk $$chunk wrote no violation count"; exit 1; fi; \
  echo $$left > $(FLOW_DIR)/route_c$$chunk.left; cp $(FLOW_DIR)/route.key $(FLOW_DIR)/route_c$$chunk.key; \
  echo "route: chunk $$chunk left $$left violations"; \
  input=$$out; \
done; \
rm -f $(FLOW_DIR)/route_unblocked.odb; \
chunk=$$(basename $$input .odb); \
cp $(FLOW_DIR)/reports/$${chunk}_drt.rpt $(FLOW_DIR)/reports/drt_violations.rpt; \
cp $$input $@
endef

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	@mkdir -p $(FLOW_DIR)/reports
	$(file >$(FLOW_DIR)/reports/route_unblock.tcl,$(ROUTE_UNBLOCK_TCL))
	@$(ROUTE_CHUNKS_SH)

# ANTENNA ROUND AND FILL CELLS
# A route of the routed database ends at the 33rd iteration, where the first route of flow
# 64c6ed7 ended clean and its antenna round was left with 3 violations. That round spent over
# 30 minutes in one pass after its 41st iteration without a change, and the ECO stage routes
# the nets of leftover violations again.
DRT_ANTENNA_ROUNDS ?= 1
ECO_DRT_END_ITER   ?= 33

$(FLOW_DIR)/antenna.key: FORCE | $(FLOW_DIR)/route.odb
	$(call write_key,flow/antenna.tcl flow/grt_layers.tcl flow/common.tcl $(FLOW_DIR)/route.odb,ECO_DRT_END_ITER DRT_ANTENNA_ROUNDS GRT_REGIONS)

$(FLOW_DIR)/antenna.odb: $(FLOW_DIR)/antenna.key
	$(call run_openroad_attempts,$(FLOW_DIR)/route.odb,flow/antenna.tcl,antenna,SDC=$(SDC_FUNC) $(POST_CTS_ENV) \
	  REPORT_DIR=$(FLOW_DIR)/reports DRT_END_ITER=$(ECO_DRT_END_ITER) DRT_ANTENNA_ROUNDS=$(DRT_ANTENNA_ROUNDS))

.PHONY: route
route: $(FLOW_DIR)/antenna.odb

# ECO ON THE ROUTED DATABASE
# Slack is measured on extracted wires, in each mode at both corners. A mode with a failing
# endpoint gets a repair round with incremental global and detailed routing. A round without
# failures writes the database unchanged.
ECO_RCX_slow    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_RCX_fast    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
ECO_ROUNDS      ?= 1
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN  ?= 10

# Extraction runs in a session of its own for each corner, since it rewrites the wires it reads
# (see eco.tcl). $(call extract,DB,BASE) writes BASE_slow.spef and BASE_fast.spef.
define extract
	@mkdir -p $(FLOW_DIR)/reports
	@for corner in slow fast; do \
	  rules=$$(test $$corner = slow && echo $(ECO_RCX_slow) || echo $(ECO_RCX_fast)); \
	  $(OPENROAD_ENV) INPUT_DB=$(1) SPEF=$(2)_$$corner.spef RCX_RULES=$$rules \
	  openroad -exit -no_splash -no_init -threads $(THREADS) flow/extract.tcl > $(2)_$${corner}_extract.log 2>&1 \
	    || { tail -20 $(2)_$${corner}_extract.log; exit 1; }; \
	done
endef

ECO_ENV = SPEF_SLOW=$(1)_slow.spef SPEF_FAST=$(1)_fast.spef RCX_RULES_SLOW=$(ECO_RCX_slow) RCX_RULES_FAST=$(ECO_RCX_fast) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) REPORT_DIR=$(FLOW_DIR)/reports \
  DRT_END_ITER=$(ECO_DRT_END_ITER) ECO_ROUNDS=$(ECO_ROUNDS)

# A round of sizing and pin swaps alone comes first, on a setup failure, while every net has
# its extracted wire (see eco.tcl, stage eco_size). It writes the database unchanged otherwise.
$(FLOW_DIR)/eco_size.key: FORCE | $(FLOW_DIR)/antenna.odb
	$(call write_key,flow/eco.tcl flow/extract.tcl flow/cut_resistance.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/antenna.odb,SETUP_MARGIN ECO_DRT_END_ITER ECO_ROUNDS ECO_RCX_slow ECO_RCX_fast GRT_REGIONS)

$(FLOW_DIR)/eco_size.odb: $(FLOW_DIR)/eco_size.key
	$(call extract,$(FLOW_DIR)/antenna.odb,$(FLOW_DIR)/reports/eco_size)
	$(call run_openroad_attempts,$(FLOW_DIR)/antenna.odb,flow/eco.tcl,eco_size,SDC=$(SDC_FUNC) MODE=func ECO_STAGE=eco_size \
	  $(POST_CTS_ENV) $(call ECO_ENV,$(FLOW_DIR)/reports/eco_size))
	@grep "^eco:" $(@:.odb=.log)

$(FLOW_DIR)/eco_func.key: FORCE | $(FLOW_DIR)/eco_size.odb
	$(call write_key,flow/eco.tcl flow/extract.tcl flow/cut_resistance.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/eco_size.odb,SETUP_MARGIN HOLD_MARGIN ECO_DRT_END_ITER ECO_ROUNDS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_RCX_slow ECO_RCX_fast GRT_REGIONS)

$(FLOW_DIR)/eco_func.odb: $(FLOW_DIR)/eco_func.key
	$(call extract,$(FLOW_DIR)/eco_size.odb,$(FLOW_DIR)/reports/eco_func)
	$(call run_openroad_attempts,$(FLOW_DIR)/eco_size.odb,flow/eco.tcl,eco_func,SDC=$(SDC_FUNC) MODE=func ECO_STAGE=eco_func \
	  $(POST_CTS_ENV) $(call ECO_ENV,$(FLOW_DIR)/reports/eco_func))
	@grep "^eco:" $(@:.odb=.log)

# The functional round's own route can leave nets over a limit (in cinema's round of 375e3c6
# the 22 clock-gate enables of one split net, at 1.19 ns), which a second round measures on
# the new extraction and repairs. It writes the database unchanged when nothing fails.
$(FLOW_DIR)/eco_late.key: FORCE | $(FLOW_DIR)/eco_func.odb
	$(call write_key,flow/eco.tcl flow/extract.tcl flow/cut_resistance.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/eco_func.odb,SETUP_MARGIN HOLD_MARGIN ECO_DRT_END_ITER ECO_ROUNDS ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_RCX_slow ECO_RCX_fast GRT_REGIONS)

$(FLOW_DIR)/eco_late.odb: $(FLOW_DIR)/eco_late.key
	$(call extract,$(FLOW_DIR)/eco_func.odb,$(FLOW_DIR)/reports/eco_late)
	$(call run_openroad_attempts,$(FLOW_DIR)/eco_func.odb,flow/eco.tcl,eco_late,SDC=$(SDC_FUNC) MODE=func ECO_STAGE=eco_late \
	  $(POST_CTS_ENV) $(call ECO_ENV,$(FLOW_DIR)/reports/eco_late))
	@grep "^eco:" $(@:.odb=.log)

$(FLOW_DIR)/eco_shift.key: FORCE | $(FLOW_DIR)/eco_late.odb
	$(call write_key,flow/eco.tcl flow/extract.tcl flow/cut_resistance.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_SHIFT) $(FLOW_DIR)/eco_late.odb,HOLD_MARGIN ECO_DRT_END_ITER ECO_ROUNDS ECO_RCX_slow ECO_RCX_fast GRT_REGIONS)

$(FLOW_DIR)/eco_shift.odb: $(FLOW_DIR)/eco_shift.key
	$(call extract,$(FLOW_DIR)/eco_late.odb,$(FLOW_DIR)/reports/eco_shift)
	$(call run_openroad_attempts,$(FLOW_DIR)/eco_late.odb,flow/eco.tcl,eco_shift,SDC=$(SDC_SHIFT) MODE=shift ECO_STAGE=eco_shift \
	  $(POST_CTS_ENV) $(call ECO_ENV,$(FLOW_DIR)/reports/eco_shift))
	@grep "^eco:" $(@:.odb=.log)

.PHONY: eco
eco: $(FLOW_DIR)/antenna_mend.odb

# ANTENNA NETS LEFT BY THE ECO ROUNDS
$(FLOW_DIR)/antenna_mend.key: FORCE | $(FLOW_DIR)/eco_shift.odb
	$(call write_key,flow/antenna_mend.tcl flow/grt_layers.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_DIR)/eco_shift.odb,ECO_DRT_END_ITER GRT_REGIONS)

$(FLOW_DIR)/antenna_mend.odb: $(FLOW_DIR)/antenna_mend.key
	$(OPENROAD_ENV) INPUT_DB=$(FLOW_DIR)/eco_shift.odb OUTPUT_DB=$(FLOW_DIR)/antenna_mend_strip.odb SDC=$(SDC_FUNC) \
	  $(POST_CTS_ENV) REPORT_DIR=$(FLOW_DIR)/reports MEND_PHASE=strip \
	  openroad -exit -no_splash -no_init -threads $(THREADS) flow/antenna_mend.tcl > $(FLOW_DIR)/antenna_mend_strip.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/antenna_mend_strip.log; exit 1)
	@grep "^antenna_mend:" $(FLOW_DIR)/antenna_mend_strip.log
	$(call run_openroad_attempts,$(FLOW_DIR)/antenna_mend_strip.odb,flow/antenna_mend.tcl,antenna_mend,SDC=$(SDC_FUNC) $(POST_CTS_ENV) \
	  REPORT_DIR=$(FLOW_DIR)/reports DRT_END_ITER=$(ECO_DRT_END_ITER) MEND_PHASE=repair)
	@grep "^antenna_mend:" $(@:.odb=.log)

# METAL FILL AND FINAL VIEWS
FILL_RULES := $(FLOW_HOME)/platforms/sky130hd/fill.json

$(FLOW_DIR)/final.key: FORCE | $(FLOW_DIR)/antenna_mend.odb
	$(call write_key,flow/final.tcl flow/common.tcl $(FLOW_DIR)/antenna_mend.odb,FILL_RULES)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key
	$(call run_openroad,$(FLOW_DIR)/antenna_mend.odb,flow/final.tcl,FILL_RULES=$(FILL_RULES) \
	  OUTPUT_DEF=$(FLOW_DIR)/final.def OUTPUT_NETLIST=$(FLOW_DIR)/final.v OUTPUT_PG_NETLIST=$(FLOW_DIR)/final_pg.v)

# GDS
# KLayout merges the cell and memory layouts into the routed DEF. The technology file is a
# run-time copy of the platform's, whose LEF list is made absolute, since KLayout reads it
# relative to the DEF.
SC_GDS       := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
PLATFORM_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# The platform's DEF layer map has no entry for fill, so KLayout would stream the fill to layer
# numbers of its own. The copy maps the fill of met1 to met5 to the PDK's fill layers.
GDS_FILL_LAYERS := met1.FILL:36/28 met2.FILL:41/28 met3.FILL:34/28 met4.FILL:51/28 met5.FILL:59/28

$(FLOW_DIR)/gds.key: FORCE
	$(call write_key,$(PLATFORM_LYT),GDS_FILL_LAYERS)

$(FLOW_DIR)/foyer_t2.lyt: $(FLOW_DIR)/gds.key
	sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(abspath $(TECH_LEF) $(SC_LEF) $(LEF_MACROS)),<lef-files>$(lef)</lef-files>)|' \
	  -e "s|<layer-map>layer_map('|<layer-map>layer_map($(foreach layer,$(GDS_FILL_LAYERS),'$(layer)';)'|" $(PLATFORM_LYT) > $@
	@test $$(grep -o "met[1-5].FILL:" $@ | wc -l) -eq $(words $(GDS_FILL_LAYERS)) || { echo "gds: fill layers not mapped in $@"; rm -f $@; exit 1; }

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/foyer_t2.lyt
	klayout -zz -rd design_name=foyer_t2 -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(SC_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(FLOW_DIR)/foyer_t2.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	@grep -E "ERROR|orphan|matching" $(FLOW_DIR)/gds.log

.PHONY: gds
gds: $(FLOW_DIR)/final.gds

# REPORTS
# make report, image or congestion with STAGE=gplace or dplace and MODE=func or shift read an
# existing database and rebuild nothing.
STAGE ?= dplace
MODE  ?= func
.PHONY: report
report:
	@test -f $(FLOW_DIR)/$(STAGE).odb || (echo "no $(FLOW_DIR)/$(STAGE).odb: make it first"; exit 1)
	@mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD_ENV) INPUT_DB=$(FLOW_DIR)/$(STAGE).odb SDC=constraints/$(MODE).sdc STAGE=$(STAGE) MODE=$(MODE) REPORT_DIR=$(FLOW_DIR)/reports \
	openroad -exit -no_splash -no_init -threads $(THREADS) flow/report_timing.tcl > $(FLOW_DIR)/reports/$(STAGE)_$(MODE).log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/reports/$(STAGE)_$(MODE).log; exit 1)
	@cat $(FLOW_DIR)/reports/$(STAGE)_$(MODE).summary

# PLACEMENT PICTURE
.PHONY: image
image:
	@test -f $(FLOW_DIR)/$(STAGE).odb || (echo "no $(FLOW_DIR)/$(STAGE).odb: make it first"; exit 1)
	openroad -python -exit -no_splash flow/placement_image.py dump $(FLOW_DIR)/$(STAGE).odb $(FLOW_DIR)/$(STAGE).shapes.json > /dev/null 2>&1
	python3 flow/placement_image.py draw $(FLOW_DIR)/$(STAGE).shapes.json $(FLOW_DIR)/$(STAGE).png $(CONGESTION_REPORT)
	@echo $(FLOW_DIR)/$(STAGE).png

# CI CHECKS
# Synthesis through global placement and scan stitching, then the flow's own checks in each
# mode, sign-off's early run and the floorplan check. Any miss fails. The checks read the
# stitched database, because open scan pins would be unconstrained endpoints.
CI_DIR := $(FLOW_DIR)/ci
define ci_checks
	@mkdir -p $(CI_DIR)
	$(OPENROAD_ENV) INPUT_DB=$(FLOW_DIR)/stitch.odb SDC=constraints/$(1).sdc FULL=$(2) \
	openroad -exit -no_splash -no_init -threads $(THREADS) flow/ci_checks.tcl > $(CI_DIR)/$(1).log 2>&1; \
	status=$$?; \
	awk '/^ci: reading/ {on = 1} /^ci: read / {on = 0} on && /WARNING STA-/' $(CI_DIR)/$(1).log > $(CI_DIR)/$(1).unmatched; \
	grep -E "^(ci:|Warning)" $(CI_DIR)/$(1).log; \
	if [ -s $(CI_DIR)/$(1).unmatched ]; then echo "ci: FAIL constraints that match nothing in $(1):"; cat $(CI_DIR)/$(1).unmatched; fi; \
	test $$status -eq 0 -a ! -s $(CI_DIR)/$(1).unmatched
endef

.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/stitch.odb $(LEF_MACROS)
	$(call ci_checks,func,1)
	$(call ci_checks,shift,0)
	signoff run signoff/foyer_t2.toml --early $(FLOW_DIR)/stitch.odb
	REVISION=$(REVISION) openroad -python -exit -no_splash scripts/check_floorplan.py $(FLOW_DIR)/stitch.odb 2>&1 | grep "^check:"; \
	  exit $${PIPESTATUS[0]}

# TRIAL GLOBAL ROUTE
.PHONY: congestion
CONGESTION_ITERATIONS ?= 10
congestion:
	@test -f $(FLOW_DIR)/$(STAGE).odb || (echo "no $(FLOW_DIR)/$(STAGE).odb: make it first"; exit 1)
	@mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD_ENV) INPUT_DB=$(FLOW_DIR)/$(STAGE).odb STAGE=$(STAGE) REPORT_DIR=$(FLOW_DIR)/reports CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
	openroad -exit -no_splash -no_init -threads $(THREADS) flow/congestion.tcl > $(FLOW_DIR)/reports/$(STAGE)_congestion.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/reports/$(STAGE)_congestion.log; exit 1)
	@grep -A12 "Final congestion report" $(FLOW_DIR)/reports/$(STAGE)_congestion.log
