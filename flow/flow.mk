# Heather-AQM flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_PYTHON ?= python3
FLOW_VARIANT ?= base
NUM_CORES ?= 8
# Detailed routing runs at its own pinned thread count: its result depends
# on it, the stages before do not
ROUTE_CORES ?= 14
CORE_CLK_PERIOD ?= 12.2

FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/heather_aqm/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/heather_aqm/$(FLOW_VARIANT)
FLOW_KEYS = $(FLOW_WORK)/keys/$(FLOW_VARIANT)
FLOW_VIEWS = $(FLOW_WORK)/views

# Design sources, from design.json's order unless given
FLOW_UNITS = clock_gate sync_2ff reset_sync sram_512x32 sram_256x32 enqueue_front \
             queue_state descriptor_store aqm_decide pi_update drain_rate dequeue_front \
             csr ahb_slave heather_aqm
FLOW_VERILOG ?= $(foreach unit,$(FLOW_UNITS),$(FLOW_ROOT)/rtl/$(unit).sv)

# ORFS with this project's settings
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
            CORE_CLK_PERIOD=$(CORE_CLK_PERIOD) VERILOG_FILES="$(FLOW_VERILOG)"

# Synthesis maps at the slow corner
FLOW_SYNTH_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                  $(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib \
                  $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib

# Inputs of each stage
# A stage is redone when the content of these files or settings changes;
# the key of the stage before it is one of its inputs.
FLOW_SETTINGS = $(FLOW_VARIANT) $(CORE_CLK_PERIOD) $(FLOW_HOME) $(PDK_ROOT)
FLOW_VIEWS_INPUTS = $(FLOW_ROOT)/scripts/flow_views.py
FLOW_SYNTH_INPUTS = $(FLOW_KEYS)/views.key $(FLOW_VERILOG) $(FLOW_ROOT)/flow/config.mk \
                    $(FLOW_ROOT)/constraints/heather_aqm_func.sdc $(FLOW_ROOT)/flow/heather_aqm_flow.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_KEYS)/synth.key $(FLOW_ROOT)/flow/dont_use.tcl $(FLOW_ROOT)/flow/floorplan.tcl \
                        $(FLOW_ROOT)/flow/scan_replace.tcl $(FLOW_ROOT)/flow/macro_place.tcl \
                        $(FLOW_ROOT)/flow/tapcell.tcl $(FLOW_ROOT)/flow/pdn.tcl \
                        $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc
FLOW_PLACE_INPUTS = $(FLOW_KEYS)/floorplan.key $(FLOW_ROOT)/flow/first_place.tcl \
                    $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/sram_drivers.tcl $(FLOW_ROOT)/flow/gap_fences.tcl \
                    $(FLOW_ROOT)/flow/fanout_trees.tcl $(FLOW_ROOT)/flow/pins.tcl \
                    $(FLOW_ROOT)/flow/release_trees.tcl $(FLOW_ROOT)/flow/tie_padding.tcl \
                    $(FLOW_ROOT)/flow/post_place_repair.tcl $(FLOW_ROOT)/flow/buffer_trees.tcl
FLOW_CTS_INPUTS = $(FLOW_KEYS)/place.key $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/scripts/clock_report.tcl \
                  $(FLOW_ROOT)/flow/pre_cts_clock.tcl $(FLOW_ROOT)/flow/post_cts_clock.tcl $(FLOW_ROOT)/flow/clock_resize.tcl \
                  $(FLOW_ROOT)/eco/clock_balance.tcl $(FLOW_ROOT)/flow/port_buffers.tcl $(FLOW_ROOT)/flow/repair_modes.tcl \
                  $(FLOW_ROOT)/flow/clock_heads.tcl
FLOW_GRT_INPUTS = $(FLOW_KEYS)/cts.key $(FLOW_ROOT)/flow/pre_global_route.tcl $(FLOW_ROOT)/flow/repair_modes.tcl
FLOW_ROUTE_INPUTS = $(FLOW_KEYS)/grt.key $(FLOW_ROOT)/flow/pre_detail_route.tcl

.PHONY: flow-views flow-synth flow-floorplan flow-global-place flow-place flow-report flow-units \
        flow-check flow-check-test flow-clean flow-key-force flow-cts flow-grt flow-route flow-final

flow-views: $(FLOW_KEYS)/views.done
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

# Stage keys
$(FLOW_KEYS)/views.key: flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_VIEWS_INPUTS)

$(FLOW_KEYS)/synth.key: $(FLOW_KEYS)/views.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_SYNTH_INPUTS)

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/synth.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_FLOORPLAN_INPUTS)

$(FLOW_KEYS)/place.key: $(FLOW_KEYS)/floorplan.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_PLACE_INPUTS)

$(FLOW_KEYS)/cts.key: $(FLOW_KEYS)/place.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_CTS_INPUTS)

$(FLOW_KEYS)/grt.key: $(FLOW_KEYS)/cts.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_GRT_INPUTS)

$(FLOW_KEYS)/route.key: $(FLOW_KEYS)/grt.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_ROUTE_INPUTS)

# Run-time SRAM views
$(FLOW_KEYS)/views.done: $(FLOW_KEYS)/views.key
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_views.py --pdk $(PDK_ROOT) --out $(FLOW_VIEWS)
	touch $@

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key $(FLOW_KEYS)/views.done
	$(FLOW_ORFS) LIB_FILES="$(FLOW_SYNTH_LIBS)" do-yosys-canonicalize do-yosys
	$(FLOW_ORFS) do-1_synth

# Floorplan: outline, keep-out, scan swap, macros, taps, power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan.key | $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) do-floorplan

# Global placement: stitch, pins, timing-driven placement, SRAM drivers
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/place.key | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement: repair, detailed placement, timing repair at the flow period
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_place.sdc
	$(FLOW_ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@

# Clock trees, then repair against the constraints read again
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/cts.key | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) do-cts

# Global routing with antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt.key | $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) do-5_1_grt

# Detailed routing and fill cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/route.key | $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Closure ECO on the routed database
# One scripted round of eco/eco_round.tcl follows the route. It reads the
# parasitics extracted from the routed database at ss and ff, makes the
# repairs that CLOSURE_1_ARGS names against the flow constraints at the
# sign-off period (the scan controls held for setup), legalizes only what it
# changed, and writes its database with the changed nets and their
# neighbours' unrouted; eco/eco_route.tcl then routes them in sessions of
# its own (eco/route_attempts.sh) at the flow's NUM_CORES. The round runs
# copies of its scripts in its own folder: a session reads its script as it
# goes, and one whose script is edited under it stops with STA-0341.
# The round changes little, since a routed database takes only small
# changes back into a converging route (runs/closure_eco.rst):
# - a buffer after the driver of each net over a slew or capacitance limit
#   whose driver has under 0.5 ns of setup slack, but for nets driven by a
#   port or with an SRAM pin (eco/critical_nets.tcl);
# - a delay cell of drive 2 or more before the clock pins of registers
#   under 0.25 ns of setup slack on the round's estimate, where the paths
#   out of them keep 0.3 ns, their inputs 0.03 ns of hold, port registers
#   the skew window less 0.1 ns and the clock pins 0.2 ns of slew at ss
#   (sign-off's limit is 0.15 ns at tt, where slews are smaller;
#   eco/capture_clocks.tcl);
# - setup repair at the sign-off period with a 0.1 ns margin, resizing,
#   swapping pins and cloning, with no buffering and no buffer removal, then
#   hold;
# - the changed nets' global routes with unlimited capacity but none over
#   the SRAMs (eco/macro_crossing.tcl), and the nets within 3 um of a
#   changed cell routed again.
# CLOSURE_ROUNDS= on make's command line leaves the round out.
CLOSURE_ROUNDS ?= 1
CLOSURE_SDC = $(FLOW_ROOT)/flow/heather_aqm_flow.sdc
CLOSURE_PERIOD ?= 12.6
CLOSURE_CORNERS = ss_100C_1v60 ff_n40C_1v95
CLOSURE_1_ARGS ?= ECO_ANTENNA_ARGS= ECO_DESIGN_ARGS= ECO_CRITICAL_NS=0.5 \
                  ECO_CAPTURE_CLOCKS=1 ECO_CAPTURE_MARGIN_NS=0.25 ECO_CAPTURE_OUT_NS=0.3 ECO_CAPTURE_HOLD_NS=0.03 \
                  ECO_CAPTURE_SLEW_NS=0.2 \
                  ECO_PORT_SKEW_NS=0.5 \
                  ECO_PORT_PATTERNS="enq_* drop_* deq_* ts_count*" \
                  ECO_SETUP_ARGS="-skip_buffering -skip_buffer_removal" SETUP_SLACK_MARGIN=0.1 \
                  ECO_NEIGHBOUR_UM=3 ECO_TOUCH_LIMIT_PCT=3 ECO_CLOCK_BALANCE=0 ECO_GRT_INFINITE_CAP=1
# Scripts that each ECO round copies into its folder (here and eco/eco.mk):
# a session reads its script as it goes, and one whose script was edited
# under it stopped with STA-0341
ECO_ROUND_SCRIPTS = $(FLOW_ROOT)/eco/eco_round.tcl $(FLOW_ROOT)/eco/eco_route.tcl $(FLOW_ROOT)/eco/eco_changes.tcl \
                    $(FLOW_ROOT)/eco/clock_balance.tcl $(FLOW_ROOT)/eco/critical_nets.tcl $(FLOW_ROOT)/eco/capture_clocks.tcl \
                    $(FLOW_ROOT)/eco/macro_crossing.tcl
CLOSURE_INPUTS = $(ECO_ROUND_SCRIPTS) $(FLOW_ROOT)/eco/route_attempts.sh $(FLOW_ROOT)/eco/corner_timing.tcl \
                 $(CLOSURE_SDC) $(FLOW_ROOT)/constraints/heather_aqm_func.sdc \
                 $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc

# One round
# corner_timing comes from eco/eco.mk, which is read later, so the
# extraction after the round is expanded when its recipe runs ($$).
# Arguments: round, the key before it, its input database, and the folder
# of that database's parasitics.
define CLOSURE_ROUND_RULES
$(FLOW_KEYS)/closure_$(1).key: $(2) flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $$@ --text '$(FLOW_SETTINGS) $(NUM_CORES) $(CLOSURE_PERIOD) $(CLOSURE_$(1)_ARGS)' \
	  $(2) $(CLOSURE_INPUTS)

$(FLOW_RESULTS)/closure_$(1)/round.done: $(FLOW_KEYS)/closure_$(1).key
	rm -rf $(FLOW_RESULTS)/closure_$(1)
	mkdir -p $(FLOW_RESULTS)/closure_$(1)
	cp $(ECO_ROUND_SCRIPTS) $(FLOW_RESULTS)/closure_$(1)/
	ECO_ROUND=closure_$(1) ECO_INPUT_DB=$(3) ECO_INPUT_PARASITICS=$(4) ECO_ROUND_DIR=$(FLOW_RESULTS)/closure_$(1) \
	  ECO_SDC=$(CLOSURE_SDC) $(CLOSURE_$(1)_ARGS) \
	  $(FLOW_ORFS) CORE_CLK_PERIOD=$(CLOSURE_PERIOD) run RUN_SCRIPT=$(FLOW_RESULTS)/closure_$(1)/eco_round.tcl \
	  RUN_LOG_NAME_STEM=eco_round_closure_$(1)
	ECO_ROUND=closure_$(1) ECO_ROUND_DIR=$(FLOW_RESULTS)/closure_$(1) $(CLOSURE_$(1)_ARGS) \
	  $(FLOW_ROOT)/eco/route_attempts.sh $(FLOW_RESULTS)/closure_$(1) eco_route_closure_$(1) \
	  $(FLOW_ORFS) CORE_CLK_PERIOD=$(CLOSURE_PERIOD) run RUN_SCRIPT=$(FLOW_RESULTS)/closure_$(1)/eco_route.tcl
	$$(foreach corner,$(CLOSURE_CORNERS),$$(call corner_timing,$$(corner),$(FLOW_RESULTS)/closure_$(1)/eco.odb,$(FLOW_RESULTS)/closure_$(1)/$$(corner).spef,$(CLOSURE_SDC),,$(FLOW_RESULTS)/closure_$(1)/$$(corner).log,CORE_CLK_PERIOD=$(CLOSURE_PERIOD)) &&) true
	touch $$@
endef

# Parasitics of the routed database
$(FLOW_KEYS)/closure_0.key: $(FLOW_KEYS)/route.key flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(FLOW_SETTINGS)" $(FLOW_KEYS)/route.key \
	  $(FLOW_ROOT)/eco/corner_timing.tcl $(CLOSURE_SDC) $(FLOW_ROOT)/constraints/heather_aqm_func.sdc

$(FLOW_RESULTS)/closure_0/round.done: $(FLOW_KEYS)/closure_0.key | $(FLOW_RESULTS)/5_route.odb
	rm -rf $(FLOW_RESULTS)/closure_0
	mkdir -p $(FLOW_RESULTS)/closure_0
	$(foreach corner,$(CLOSURE_CORNERS),$(call corner_timing,$(corner),$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/closure_0/$(corner).spef,$(CLOSURE_SDC),,$(FLOW_RESULTS)/closure_0/$(corner).log,CORE_CLK_PERIOD=$(CORE_CLK_PERIOD)) &&) true
	touch $@

$(eval $(call CLOSURE_ROUND_RULES,1,$(FLOW_KEYS)/closure_0.key,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/closure_0))
$(FLOW_RESULTS)/closure_1/round.done: $(FLOW_RESULTS)/closure_0/round.done

# The closure rounds' supply check against its bad input
# tests/cases/finish_round_no_supply.tcl writes a database with a cell whose
# supply pins global_connect cannot connect; the stage must stop with its
# message. A run that passes or a missing line is a miss.
.PHONY: finish-round-test
finish-round-test:
	@mkdir -p $(FLOW_WORK)/cases && cd $(FLOW_WORK)/cases && rm -f no_supply.odb no_supply_out.odb && \
	FINISH_INPUT_DB=no_supply.odb PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit \
	  $(FLOW_ROOT)/tests/cases/finish_round_no_supply.tcl > no_supply_case.log 2>&1 \
	  || { tail -n 20 no_supply_case.log; echo "finish-round-test: MISS, the bad input was not written"; exit 1; }; \
	FINISH_INPUT_DB=no_supply.odb FINISH_OUTPUT_DB=no_supply_out.odb openroad -no_init -no_splash -exit \
	  $(FLOW_ROOT)/eco/finish_round.tcl > no_supply.log 2>&1; status=$$?; \
	grep "^finish_round:" no_supply.log | sed 's/^/  /'; \
	if ! grep -q "finish_round: 1 cells have a supply pin on no net" no_supply.log; then \
	  echo "finish-round-test: MISS, line not printed"; exit 1; \
	elif [ $$status -eq 0 ] || [ -e no_supply_out.odb ]; then \
	  echo "finish-round-test: MISS, the stage passed"; exit 1; \
	else \
	  echo "finish-round-test: ok, failed as expected"; \
	fi

# The ECO rounds' check of routes over the SRAMs against its bad input
# tests/cases/macro_crossing_case.tcl builds a block with one SRAM and three
# nets with guides, and stops with an error unless eco/macro_crossing.tcl
# lists the net across the macro and neither the one on its own pin nor the
# one in the macro's edge row.
.PHONY: macro-crossing-test
macro-crossing-test:
	@mkdir -p $(FLOW_WORK)/cases && cd $(FLOW_WORK)/cases && \
	HEATHER_ROOT=$(FLOW_ROOT) PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit \
	  $(FLOW_ROOT)/tests/cases/macro_crossing_case.tcl > macro_crossing_case.log 2>&1; status=$$?; \
	grep "^macro_crossing_case:" macro_crossing_case.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "^macro_crossing_case: ok" macro_crossing_case.log; then \
	  tail -n 5 macro_crossing_case.log; echo "macro-crossing-test: MISS"; exit 1; \
	else \
	  echo "macro-crossing-test: ok"; \
	fi

ifeq ($(strip $(CLOSURE_ROUNDS)),)
# Final database, reports and GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-finish
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
else
# Final database, reports and GDS
# ORFS's density fill is a copy on this platform, so the last round's
# database stands in for 6_1_fill, with the round's do-not-touch marks
# cleared and every supply pin connected (eco/finish_round.tcl).
CLOSURE_LAST = $(FLOW_RESULTS)/closure_$(lastword $(CLOSURE_ROUNDS))
$(FLOW_RESULTS)/6_final.gds: $(CLOSURE_LAST)/round.done
	FINISH_INPUT_DB=$(CLOSURE_LAST)/eco.odb FINISH_OUTPUT_DB=$(FLOW_RESULTS)/6_1_fill.odb \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/eco/finish_round.tcl
	cp $(CLOSURE_LAST)/eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report
	$(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
	@for round in $(CLOSURE_ROUNDS); do \
	  echo "closure: $$(tail -n 1 $(FLOW_RESULTS)/closure_$$round/changes.txt)"; \
	done
endif

# Floorplan and scan check on the placed database
FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
flow-check: $(FLOW_CHECK_DB)
	CHECK_DB=$(FLOW_CHECK_DB) CHECK_SETTINGS=$(FLOW_ROOT)/flow/config.mk \
	  CHECK_SCAN=$(FLOW_RESULTS)/scan_chains.txt \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check against its bad inputs
# Each case names a layout, the settings and a line that the check must
# print; a FAIL line must also end the check with an error.
flow-check-test:
	@cd $(FLOW_ROOT) && mkdir -p $(FLOW_WORK) && missed=0 && \
	while read layout settings expected; do \
	  case "$$layout" in ""|"#"*) continue ;; esac; \
	  echo "check_floorplan test: $$layout with $$settings, expecting '$$expected'"; \
	  CHECK_DEF=tests/cases/$$layout CHECK_SETTINGS=$$settings FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    openroad -no_init -exit scripts/check_floorplan.tcl < /dev/null > $(FLOW_WORK)/check_test.log 2>&1; \
	  status=$$?; \
	  if ! grep -qF -- "$$expected" $(FLOW_WORK)/check_test.log; then \
	    echo "  MISS: line not printed"; grep "^PASS\|^FAIL\|rror" $(FLOW_WORK)/check_test.log; missed=$$((missed + 1)); \
	  elif [ "$${expected%% *}" = FAIL ] && [ $$status -eq 0 ]; then \
	    echo "  MISS: the check passed"; missed=$$((missed + 1)); \
	  else \
	    echo "  ok"; \
	  fi; \
	done < tests/cases/floorplan_cases.txt; \
	echo "check_floorplan test: $$missed missed"; [ $$missed -eq 0 ]

# Placed timing at the flow period and at the sign-off period
flow-report: $(FLOW_RESULTS)/3_place.odb
	for period in 12.2 12.6; do \
	  $(FLOW_ORFS) CORE_CLK_PERIOD=$$period FLOW_REPORT_DB=$< run \
	    RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow_report.tcl RUN_LOG_NAME_STEM=flow_report_$$period; \
	done

# Cell counts by unit, before flattening
flow-units: $(FLOW_KEYS)/views.done
	mkdir -p $(FLOW_WORK)/reports
	FLOW_VERILOG="$(FLOW_VERILOG)" FLOW_SYNTH_LIB=$(word 1,$(FLOW_SYNTH_LIBS)) \
	  FLOW_MACRO_LIBS="$(wordlist 2,3,$(FLOW_SYNTH_LIBS))" ABC_CLOCK_PERIOD_IN_PS=12200 \
	  FLOW_UNITS_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*" \
	  FLOW_UNITS_REPORT=$(FLOW_WORK)/reports/units_$(FLOW_VARIANT).txt \
	  yosys -c $(FLOW_ROOT)/scripts/flow_units.tcl > $(FLOW_WORK)/logs/units_$(FLOW_VARIANT).log 2>&1
	@awk '/design hierarchy/ {listing = 1} \
	  listing && ($$3 == "heather_aqm" || $$3 ~ /[$$]heather_aqm[.]u_[a-z_]+$$/) && !seen[$$3]++ \
	  {printf "flow_units: %-48s %7d cells %10.0f um2 of its own, without submodules\n", $$3, $$1, $$2}' $(FLOW_WORK)/reports/units_$(FLOW_VARIANT).txt

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_KEYS) \
	  $(FLOW_WORK)/objects/sky130hd/heather_aqm/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/sky130hd/heather_aqm/$(FLOW_VARIANT)
