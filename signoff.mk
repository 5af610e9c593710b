# SIGN-OFF
# Every step runs even when one before it failed, and leaves its log and a one-line result in
# OWN_DIR. The summary fails if any step failed.
SIGNOFF_DIR_cinema  := build/signoff/full
OWN_DIR_cinema      := build/signoff/own
SIGNOFF_DIR_archive := build/signoff/archive/full
OWN_DIR_archive     := build/signoff/archive/own
SIGNOFF_DIR ?= $(SIGNOFF_DIR_$(REVISION))
OWN_DIR     ?= $(OWN_DIR_$(REVISION))
FINAL_DB    := $(FLOW_DIR)/final.odb

# Each revision's sign-off configuration names the files under its own flow folder.
SIGNOFF_FLOW_DIR_cinema  := build/flow
SIGNOFF_FLOW_DIR_archive := build/archive/flow
SIGNOFF_FLOW_DIR         := $(SIGNOFF_FLOW_DIR_$(REVISION))

# STEP RESULT
# $(call step,NAME,COMMAND,PASS PATTERN,DETAIL PATTERN,OPEN PATTERN) runs COMMAND into NAME.log.
# The step passes when the command exits 0 and its log has a line that matches the pass
# pattern. It is open when it exits 0 with the open pattern instead. The detail is the last
# three lines that match the detail pattern.
define step
	@mkdir -p $(OWN_DIR); echo "signoff: $(1)"; \
	( $(2) ) > $(OWN_DIR)/$(1).log 2>&1; \
	status=$$?; \
	detail=$$(grep -E '$(4)' $(OWN_DIR)/$(1).log | tail -3 | paste -sd ';' | sed 's/;/; /g'); \
	if [ $$status -eq 0 ] && grep -qE '$(3)' $(OWN_DIR)/$(1).log; then verdict=PASS; \
	elif [ $$status -eq 0 ] && [ -n '$(5)' ] && grep -qE '$(5)' $(OWN_DIR)/$(1).log; then verdict=OPEN; \
	else verdict=FAIL; detail="$${detail:-no result line} (exit $$status)"; fi; \
	echo "$$verdict $$detail" > $(OWN_DIR)/$(1).result; \
	echo "signoff: $(1) $$verdict"
endef

# SUMMARY
# One line per step. Open means listed in signoff/pending, which is not signed off but is no
# failure either.
define summary
	@failed=0; open=0; \
	{ echo "signoff: revision $(REVISION), commit $$(git rev-parse --short HEAD)"; \
	  printf '%-18s %-6s %s\n' step result detail; \
	  for name in $(1); do \
	    if [ -f $(OWN_DIR)/$$name.result ]; then read -r verdict detail < $(OWN_DIR)/$$name.result; \
	    else verdict=FAIL; detail="did not run"; fi; \
	    printf '%-18s %-6s %s\n' "$$name" "$$verdict" "$$detail"; \
	    [ "$$verdict" = FAIL ] && failed=$$((failed + 1)); \
	    [ "$$verdict" = OPEN ] && open=$$((open + 1)); \
	  done; \
	  if [ $$failed -gt 0 ]; then echo "signoff: FAIL, $$failed failed, $$open open"; \
	  elif [ $$open -gt 0 ]; then echo "signoff: OPEN, $$open open, see signoff/pending"; \
	  else echo "signoff: PASS"; fi; } > $(OWN_DIR)/summary.txt; \
	cat $(OWN_DIR)/summary.txt; \
	test $$failed -eq 0
endef

# SIGN-OFF COMMAND
# SIGNOFF_ARGS may add --record, which writes the run's figures to runs/signoff.csv.
SIGNOFF_COMMAND = test "$(FLOW_DIR)" = $(SIGNOFF_FLOW_DIR) || { echo "signoff: the configuration reads $(SIGNOFF_FLOW_DIR), not $(FLOW_DIR)"; exit 1; }; \
  signoff run signoff/foyer_t2.toml --out $(SIGNOFF_DIR) -j $(THREADS) -D revision=$(REVISION) $(SIGNOFF_ARGS)

define signoff_run_step
	$(call step,signoff,$(SIGNOFF_COMMAND),^SIGNOFF PASS,^(SIGNOFF |signoff: the configuration),^SIGNOFF OPEN)
endef

# SCAN, FOUR-STATE AND CHAIN CHECKS
SCAN_SHIFT_COMMAND = python3 scripts/scan_shift/scan_shift.py $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt \
  --work $(OWN_DIR)/scan_shift --jobs $(THREADS)
XCHECK_COMMAND     = REVISION=$(REVISION) OUT_DIR=$(OWN_DIR)/xcheck scripts/xcheck/run.sh
FLOORPLAN_COMMAND  = REVISION=$(REVISION) openroad -python -exit -no_splash scripts/check_floorplan.py $(FINAL_DB)
CHAINS_COMMAND     = python3 scripts/check_scan_chains.py $(FLOW_DIR)/scan_chains.txt --netlist $(FLOW_DIR)/final.v

# MACRO PLACEMENT AGAINST CINEMA
# The archive revision is laid out in the cinema floorplan, so its macros must keep the cinema
# final database's masters, locations and orientations.
CINEMA_FINAL_DB := $(SIGNOFF_FLOW_DIR_cinema)/final.odb
MACROS_COMMAND  = openroad -python -exit -no_splash scripts/check_macros.py $(CINEMA_FINAL_DB) $(FINAL_DB)

# CLOCK REPORT
# One session for each mode and corner, on the SPEF that the sign-off run extracted for that
# corner. A SPEF that is missing or older than the database belongs to no run of this layout,
# so the step fails without a report.
SPEF_slow := $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
SPEF_fast := $(SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef

clock_command = spef=$(SPEF_$(2)); \
  if [ -f $$spef ] && [ $$spef -nt $(FINAL_DB) ]; then export SPEF=$$spef; echo "parasitics: $$spef"; \
  else echo "parasitics: no SPEF of this layout ($$spef missing or older than $(FINAL_DB))"; exit 1; fi; \
  INPUT_DB=$(FINAL_DB) SDC=constraints/$(1).sdc CORNER=$(2) LIB_MACROS="$(LIB_MACROS)" THREADS=$(THREADS) \
  openroad -exit -no_splash -no_init flow/clock_report.tcl

define own_steps
	$(call step,scan_shift,$(SCAN_SHIFT_COMMAND),^SCAN SHIFT PASS,^(scan_shift: [0-9]+ chains|SCAN SHIFT))
	$(call step,xcheck,$(XCHECK_COMMAND),^XCHECK PASS,^XCHECK)
	$(call step,clock_func_slow,$(call clock_command,func,slow),^CLOCK REPORT PASS,^(parasitics:|CLOCK REPORT))
	$(call step,clock_func_fast,$(call clock_command,func,fast),^CLOCK REPORT PASS,^(parasitics:|CLOCK REPORT))
	$(call step,clock_shift_slow,$(call clock_command,shift,slow),^CLOCK REPORT PASS,^(parasitics:|CLOCK REPORT))
	$(call step,clock_shift_fast,$(call clock_command,shift,fast),^CLOCK REPORT PASS,^(parasitics:|CLOCK REPORT))
	$(call step,floorplan,$(FLOORPLAN_COMMAND),^check: PASS,^check: (core|PASS|FAIL))
	$(call step,scan_chains,$(CHAINS_COMMAND),^SCAN CHAINS PASS,^(scan_chains: longest|SCAN CHAINS))
	$(if $(filter archive,$(REVISION)),$(call step,macros,$(MACROS_COMMAND),^check: PASS macros,^check: ))
endef

OWN_STEPS := scan_shift xcheck clock_func_slow clock_func_fast clock_shift_slow clock_shift_fast floorplan scan_chains \
  $(if $(filter archive,$(REVISION)),macros)

# TARGETS
# make signoff builds and signs off cinema and then archive, each in a make of its own, and
# fails if either fails. The archive run reads the cinema final database.
.PHONY: signoff signoff-revision signoff-run signoff-own
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-revision REVISION=cinema FLOW_DIR=$(SIGNOFF_FLOW_DIR_cinema) || failed="$$failed cinema"; \
	$(MAKE) --no-print-directory signoff-revision REVISION=archive FLOW_DIR=$(SIGNOFF_FLOW_DIR_archive) || failed="$$failed archive"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: cinema and archive have no failed step"

signoff-revision: $(FINAL_DB) $(FLOW_DIR)/final.gds
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/*.result
	$(signoff_run_step)
	$(own_steps)
	$(call summary,signoff $(OWN_STEPS))

signoff-run:
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/signoff.result
	$(signoff_run_step)
	$(call summary,signoff)

signoff-own: $(LIB_MACROS)
	@mkdir -p $(OWN_DIR); rm -f $(addprefix $(OWN_DIR)/,$(OWN_STEPS:=.result))
	$(own_steps)
	$(call summary,$(OWN_STEPS))
