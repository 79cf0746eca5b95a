# Scan shift and reset simulations

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_STAGE ?= 3_place
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/sky130hd/heather_aqm/$(or $(FLOW_VARIANT),base)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_NETLIST = $(CHECKS_WORK)/$(CHECKS_STAGE).v
CHECKS_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt

.PHONY: scan-sim xsim checks-test

# Netlist of a database
# Taps, decaps and fill have no function, so they are left out to keep the
# simulations small.
$(CHECKS_WORK)/%.v: $(CHECKS_RESULTS)/%.odb
	mkdir -p $(CHECKS_WORK)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< \
	  "sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_ef_sc_hd__decap_*" \
	  $@.partial > $(CHECKS_WORK)/write_$*.tcl
	openroad -no_init -exit $(CHECKS_WORK)/write_$*.tcl > $(CHECKS_WORK)/write_$*.log 2>&1 \
	  || { tail -n 20 $(CHECKS_WORK)/write_$*.log; exit 1; }
	mv $@.partial $@

# Shift through every chain
scan-sim: $(CHECKS_NETLIST)
	tclsh $(CHECKS_ROOT)/scripts/scan_shift_sim.tcl $(CHECKS_NETLIST) $(CHECKS_CHAINS) \
	  $(CHECKS_WORK)/scan_$(CHECKS_STAGE)

# Control outputs through both resets
xsim: $(CHECKS_NETLIST)
	tclsh $(CHECKS_ROOT)/scripts/reset_xsim.tcl $(CHECKS_NETLIST) $(CHECKS_WORK)/xsim_$(CHECKS_STAGE)

# Both simulations against their bad inputs
# Each recipe edits the chain list or the netlist of the current stage. An
# edit that changes nothing, a missing line or a run that passes is a miss.
checks-test: $(CHECKS_NETLIST)
	@cd $(CHECKS_ROOT) && mkdir -p $(CHECKS_WORK)/cases && missed=0 && \
	for check in scan xsim; do \
	  while read recipe expected; do \
	    case "$$recipe" in ""|"#"*) continue ;; esac; \
	    name=$${recipe%.*}; \
	    echo "checks-test: $$recipe, expecting '$$expected'"; \
	    if [ $$check = scan ]; then \
	      input=$(CHECKS_CHAINS); edited=$(CHECKS_WORK)/cases/$$name.txt; \
	      awk -f tests/cases/$$recipe $$input > $$edited; \
	      run="tclsh scripts/scan_shift_sim.tcl $(CHECKS_NETLIST) $$edited $(CHECKS_WORK)/cases/$$name"; \
	    else \
	      input=$(CHECKS_NETLIST); edited=$(CHECKS_WORK)/cases/$$name.v; \
	      sed -f tests/cases/$$recipe $$input > $$edited; \
	      run="tclsh scripts/reset_xsim.tcl $$edited $(CHECKS_WORK)/cases/$$name"; \
	    fi; \
	    if cmp -s $$input $$edited; then \
	      echo "  MISS: the recipe changed nothing"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $$run < /dev/null > $(CHECKS_WORK)/cases/$$name.log 2>&1; \
	    status=$$?; \
	    grep "^[a-z_]*: \(PASS\|FAIL\)" $(CHECKS_WORK)/cases/$$name.log | sed 's/^/  /'; \
	    if ! grep -qF -- "$$expected" $(CHECKS_WORK)/cases/$$name.log; then \
	      echo "  MISS: line not printed"; missed=$$((missed + 1)); \
	    elif [ $$status -eq 0 ]; then \
	      echo "  MISS: the check passed"; missed=$$((missed + 1)); \
	    else \
	      echo "  ok, failed as expected"; \
	    fi; \
	  done < tests/cases/$${check}_cases.txt; \
	done; \
	echo "checks-test: $$missed missed"; [ $$missed -eq 0 ]

# Routing budget of the gaps, the side channels, the strips beside QS0 and
# QS1, the centre block and the outer channels
# The database is no prerequisite, so a missing one fails the check rather
# than starting the flow.
ROUTE_BUDGET_DB ?= $(CHECKS_RESULTS)/3_place.odb
ROUTE_BUDGET_SETTINGS ?= $(CHECKS_ROOT)/flow/pre_global_route.tcl

.PHONY: route-budget route-budget-test

route-budget:
	ROUTE_BUDGET_DB=$(ROUTE_BUDGET_DB) ROUTE_BUDGET_SETTINGS=$(ROUTE_BUDGET_SETTINGS) \
	  openroad -no_init -exit $(CHECKS_ROOT)/scripts/route_budget.tcl

# The budget against its bad inputs
# Each case names a layout (a DEF, or a database that must not exist), the
# layer settings and a line that the check must print. A case that expects
# anything but a pass must also end the check with an error.
route-budget-test:
	@cd $(CHECKS_ROOT) && mkdir -p $(CHECKS_WORK)/cases && missed=0 && number=0 && \
	while read layout settings expected; do \
	  case "$$layout" in ""|"#"*) continue ;; esac; \
	  number=$$((number + 1)); \
	  log=$(CHECKS_WORK)/cases/route_budget_$$number.log; \
	  echo "route-budget-test: $$layout with $$settings, expecting '$$expected'"; \
	  case "$$layout" in \
	    *.odb) input=ROUTE_BUDGET_DB ;; \
	    *) input=ROUTE_BUDGET_DEF ;; \
	  esac; \
	  env $$input=tests/cases/$$layout ROUTE_BUDGET_SETTINGS=$$settings \
	    FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    openroad -no_init -exit scripts/route_budget.tcl < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  grep "^ROUTE_BUDGET\|^ERROR\| over$$" $$log | sed 's/^/  /'; \
	  if ! grep -qF -- "$$expected" $$log; then \
	    echo "  MISS: line not printed"; missed=$$((missed + 1)); \
	  elif [ "$$expected" = "ROUTE_BUDGET PASS" ] && [ $$status -ne 0 ]; then \
	    echo "  MISS: the check failed"; missed=$$((missed + 1)); \
	  elif [ "$$expected" != "ROUTE_BUDGET PASS" ] && [ $$status -eq 0 ]; then \
	    echo "  MISS: the check passed"; missed=$$((missed + 1)); \
	  else \
	    echo "  ok"; \
	  fi; \
	done < tests/cases/route_budget_cases.txt; \
	echo "route-budget-test: $$missed missed"; [ $$missed -eq 0 ]

# The kit's DRC deck on the SRAMs' areas, with the macros' own shapes
# signoff's drc takes the kit's SRAMs as black boxes, so a fault between
# the layout's shapes and a macro's own vias is not in its report;
# scripts/macro_drc.py cuts each SRAM's area with a 5 um margin out of the
# GDS, counts pin and fill shapes as metal and runs sky130A_mr.drc on it.
# The GDS is no prerequisite, so a missing one fails the check rather than
# starting the flow.
MACRO_DRC_GDS ?= $(CHECKS_RESULTS)/6_final.gds
MACRO_DRC_OUT ?= $(CHECKS_WORK)/macro_drc_$(notdir $(patsubst %/,%,$(dir $(MACRO_DRC_GDS))))
MACRO_DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: macro-drc macro-drc-test

macro-drc:
	$(MACRO_DRC_PYTHON) $(CHECKS_ROOT)/scripts/macro_drc.py --gds $(MACRO_DRC_GDS) --out $(MACRO_DRC_OUT) \
	  --threads 4 --jobs 2

# The check against its bad inputs
# tests/cases/macro_drc_case.py places the kit's 32x256 SRAM alone, with a
# via3 too near one of its own, and with a met3 pin shape too near its
# ring. The first must pass, the others fail with their rule.
macro-drc-test:
	@mkdir -p $(CHECKS_WORK)/cases/macro_drc && cd $(CHECKS_WORK)/cases/macro_drc && missed=0 && \
	$(MACRO_DRC_PYTHON) $(CHECKS_ROOT)/tests/cases/macro_drc_case.py . > case.log 2>&1 \
	  || { cat case.log; echo "macro-drc-test: MISS, the cases were not written"; exit 1; }; \
	for entry in good:PASS bad_via:via3.2 bad_pin:m3.2; do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  echo "macro-drc-test: $$name.gds, expecting '$$expected'"; \
	  $(MACRO_DRC_PYTHON) $(CHECKS_ROOT)/scripts/macro_drc.py --gds $$name.gds --out $$name \
	    --threads 4 --jobs 1 < /dev/null > $$name.log 2>&1; status=$$?; \
	  grep "^macro_drc: \(PASS\|FAIL\)" $$name.log | sed 's/^/  /'; \
	  if [ $$expected = PASS ]; then \
	    if [ $$status -ne 0 ] || ! grep -q "^macro_drc: PASS" $$name.log; then \
	      echo "  MISS: the check failed"; missed=$$((missed + 1)); else echo "  ok"; fi; \
	  elif ! grep -q "^macro_drc: $$expected in " $$name.log; then \
	    echo "  MISS: no $$expected marker"; missed=$$((missed + 1)); \
	  elif [ $$status -eq 0 ]; then \
	    echo "  MISS: the check passed"; missed=$$((missed + 1)); \
	  else \
	    echo "  ok, failed as expected"; \
	  fi; \
	done; \
	echo "macro-drc-test: $$missed missed"; [ $$missed -eq 0 ]
