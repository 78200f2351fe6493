# ==============================================================================
# checks.mk: the project's own checks beside sign-off
# ==============================================================================

CHECKS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_PROJECT  := $(abspath $(CHECKS_DIR)/..)
CHECK_BUILD    ?= $(CHECK_PROJECT)/build/checks
FLOW_HOME      ?= /opt/orfs/flow
CHECK_OPENROAD  = openroad -no_init -no_splash -threads 1 -exit
CHECK_TIME_LIMIT ?= 3600
CHECK_STA       = timeout --foreground $(CHECK_TIME_LIMIT) sta -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Final databases and parasitics by default. While the flow is under way,
# point the databases at earlier stages and set CHECK_ESTIMATED=1 to use the
# placement estimates of check-estimate.
CHECK_PORT_ODB    ?= $(CHECK_PROJECT)/build/tsu_port/results/6_final.odb
CHECK_TILE_ODB    ?= $(CHECK_PROJECT)/build/tsu_tile/results/6_final.odb
ifeq ($(CHECK_ESTIMATED),1)
CHECK_PORT_SPEF   ?= $(CHECK_BUILD)/tsu_port/estimated.spef
CHECK_TILE_SPEF   ?= $(CHECK_BUILD)/tsu_tile/estimated.spef
endif
CHECK_PORT_SPEF   ?= $(CHECK_PROJECT)/build/tsu_port/results/6_final.spef
CHECK_TILE_SPEF   ?= $(CHECK_PROJECT)/build/tsu_tile/results/6_final.spef
CHECK_PORT_CHAINS ?= $(CHECK_PROJECT)/build/tsu_port/scan_chains.txt
CHECK_TILE_CHAINS ?= $(CHECK_PROJECT)/build/tsu_tile/scan_chains.txt

# Netlists are written from the databases before each check, so that they
# hold every cell the layout holds.
CHECK_PORT_NETLIST ?= $(CHECK_BUILD)/tsu_port/final.v
CHECK_TILE_NETLIST ?= $(CHECK_BUILD)/tsu_tile/final.v

FLAT_CORNERS ?= SS FF TT
FLAT_MODES   ?= func shift

FLAT_ENV = TILE_NETLIST=$(CHECK_TILE_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
           TILE_SPEF='$(CHECK_TILE_SPEF)' PORT_SPEF='$(CHECK_PORT_SPEF)' FLOW_HOME=$(FLOW_HOME)

.PHONY: check-netlists check-trunk check-flat-timing check-slvt check-scan-shift check-estimate check-clocked

# ------------------------------------------------------------------------------
# Netlists from the databases
# ------------------------------------------------------------------------------
check-netlists:
	mkdir -p $(CHECK_BUILD)/tsu_port $(CHECK_BUILD)/tsu_tile
	echo 'read_db $(CHECK_PORT_ODB); write_verilog $(CHECK_PORT_NETLIST)' > $(CHECK_BUILD)/tsu_port/netlist.tcl
	$(CHECK_OPENROAD) $(CHECK_BUILD)/tsu_port/netlist.tcl
	echo 'read_db $(CHECK_TILE_ODB); write_verilog $(CHECK_TILE_NETLIST)' > $(CHECK_BUILD)/tsu_tile/netlist.tcl
	$(CHECK_OPENROAD) $(CHECK_BUILD)/tsu_tile/netlist.tcl

# Placement estimates in place of extracted parasitics, for databases that are
# not routed yet. The reports name these files as estimates.
CHECK_PORT_VIEW ?= $(CHECK_PROJECT)/build/tsu_tile/views/tsu_port_slow.lib
ESTIMATE_LIBS    = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL, \
                   $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(wildcard $(CHECK_PORT_VIEW))

check-estimate:
	mkdir -p $(CHECK_BUILD)/tsu_port $(CHECK_BUILD)/tsu_tile
	for level in tsu_port tsu_tile; do \
	  if [ $$level = tsu_port ]; then odb=$(CHECK_PORT_ODB); netlist=$(CHECK_PORT_NETLIST); \
	  else odb=$(CHECK_TILE_ODB); netlist=$(CHECK_TILE_NETLIST); fi; \
	  { for lib in $(ESTIMATE_LIBS); do echo "read_liberty $$lib"; done; \
	    echo "read_db $$odb"; \
	    echo "write_verilog $$netlist"; \
	    echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	    echo "estimate_parasitics -placement -spef_file $(CHECK_BUILD)/$$level/estimated.spef"; \
	  } > $(CHECK_BUILD)/$$level/estimate.tcl; \
	  $(CHECK_OPENROAD) $(CHECK_BUILD)/$$level/estimate.tcl > $(CHECK_BUILD)/$$level/estimate.log 2>&1 \
	    || { tail -n 20 $(CHECK_BUILD)/$$level/estimate.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Core clock trunk and port clocks (SS, func)
# ------------------------------------------------------------------------------
check-trunk: check-netlists
	mkdir -p $(CHECK_BUILD)
	$(FLAT_ENV) FLAT_CORNER=SS FLAT_MODE=func $(CHECK_STA) $(CHECKS_DIR)/trunk_report.tcl \
	  > $(CHECK_BUILD)/trunk_report.log 2>&1; \
	status=$$?; \
	grep -v '^Warning' $(CHECK_BUILD)/trunk_report.log; \
	if ! grep -qE '^trunk report: [0-9]+ passed, [0-9]+ failed$$' $(CHECK_BUILD)/trunk_report.log; then \
	  echo "FAIL  trunk report ended without a verdict (exit $$status)"; \
	  echo "trunk report: 0 passed, 1 failed"; \
	  exit 1; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Flat timing, one session a corner and mode
# ------------------------------------------------------------------------------
# Sessions run side by side under make -j. Each one always completes, so that
# the summary sees every corner and mode.
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))

check-flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@passed=0; failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(CHECK_BUILD)/flat_timing_$$session.log; \
	  grep -E '^(PASS|FAIL|flat:) ' $$log; \
	  summary=$$(grep -E '^flat timing: [0-9]+ passed, [0-9]+ failed$$' $$log); \
	  if [ -z "$$summary" ]; then \
	    echo "FAIL  $$session: no verdict in $$log"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + $$(echo $$summary | cut -d' ' -f3))); \
	    failed=$$((failed + $$(echo $$summary | cut -d' ' -f5))); \
	  fi; \
	done; \
	echo "flat timing: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

flat-timing-%: check-netlists
	mkdir -p $(CHECK_BUILD)
	-$(FLAT_ENV) FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
	  $(CHECK_STA) $(CHECKS_DIR)/flat_timing.tcl > $(CHECK_BUILD)/flat_timing_$*.log 2>&1

# ------------------------------------------------------------------------------
# A clock arrival at every register, per level and mode
# ------------------------------------------------------------------------------
check-clocked: check-netlists
	mkdir -p $(CHECK_BUILD)
	passed=0; failed=0; \
	for level in tsu_port tsu_tile; do \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECK_BUILD)/clocked_$${level}_$$mode.log; \
	    if [ $$level = tsu_port ]; then netlist=$(CHECK_PORT_NETLIST); else netlist=$(CHECK_TILE_NETLIST); fi; \
	    CLOCKED_LEVEL=$$level CLOCKED_MODE=$$mode CLOCKED_NETLIST=$$netlist \
	      CLOCKED_SDC=$(CHECK_PROJECT)/constraints/$$level.$$mode.sdc CLOCKED_PORT_VIEW=$(CHECK_PORT_VIEW) \
	      FLOW_HOME=$(FLOW_HOME) $(CHECK_STA) $(CHECKS_DIR)/clocked_registers.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    summary=$$(grep -E '^clocked registers: [0-9]+ passed, [0-9]+ failed$$' $$log); \
	    if [ -z "$$summary" ]; then \
	      echo "FAIL  $$level $$mode: no verdict in $$log"; failed=$$((failed + 1)); \
	    else \
	      passed=$$((passed + $$(echo $$summary | cut -d' ' -f3))); \
	      failed=$$((failed + $$(echo $$summary | cut -d' ' -f5))); \
	    fi; \
	  done; \
	done; \
	echo "clocked registers: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# SLVT share per level
# ------------------------------------------------------------------------------
check-slvt: check-netlists
	python3 $(CHECKS_DIR)/slvt_share.py tsu_port=$(CHECK_PORT_NETLIST) tsu_tile=$(CHECK_TILE_NETLIST)

# ------------------------------------------------------------------------------
# Scan shift through every chain of both levels
# ------------------------------------------------------------------------------
check-scan-shift: check-netlists
	mkdir -p $(CHECK_BUILD)
	passed=0; failed=0; \
	for level in tsu_port tsu_tile; do \
	  export SCAN_OUT_DIR=$(CHECK_BUILD)/scan_$$level; \
	  if [ $$level = tsu_port ]; then \
	    $(CHECKS_DIR)/scan_shift_sim.sh tsu_port $(CHECK_PORT_NETLIST) $(CHECK_PORT_CHAINS); \
	  else \
	    $(CHECKS_DIR)/scan_shift_sim.sh tsu_tile $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS) \
	      $(CHECK_PORT_NETLIST) $(CHECK_PORT_CHAINS); \
	  fi > $(CHECK_BUILD)/scan_shift_$$level.log 2>&1; \
	  sed -E "s/^scan shift: ([0-9]+ passed)/$$level: \\1/" $(CHECK_BUILD)/scan_shift_$$level.log; \
	  summary=$$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$$' $(CHECK_BUILD)/scan_shift_$$level.log); \
	  if [ -z "$$summary" ]; then \
	    echo "FAIL  $$level: no verdict in $(CHECK_BUILD)/scan_shift_$$level.log"; failed=$$((failed + 1)); \
	  else \
	    passed=$$((passed + $$(echo $$summary | cut -d' ' -f3))); \
	    failed=$$((failed + $$(echo $$summary | cut -d' ' -f5))); \
	  fi; \
	done; \
	echo "scan shift: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
