# Project checks beside sign-off: flat timing, PHY table, clock trees, area, flavours, reset and scan
# simulations. Included from the Makefile. Each target reads one flow run and stage:
#   make RUN=r3 checks                      on the routed run (6_final)
#   make RUN=r3 CHECK_STAGE=4_place checks  on placed data, with placement-estimated parasitics
# PE_STAGE and TOP_STAGE set one level's stage apart from the other's.
# check-cases runs every check on its failing case under tests/cases and on the good stand-in.

CHECK_RUN ?= $(RUN)
CHECK_STAGE ?= 6_final
PE_STAGE ?= $(CHECK_STAGE)
TOP_STAGE ?= $(CHECK_STAGE)
CHECK_THREADS ?= 2
STA ?= sta
PYTHON ?= python3

CHECK_FLOW := build/flow/$(CHECK_RUN)
CHECK_OUT := build/checks/$(CHECK_RUN)_$(TOP_STAGE)$(if $(filter-out $(TOP_STAGE),$(PE_STAGE)),_$(PE_STAGE))
CASE_OUT := build/checks/cases
stage_of = $(if $(filter port_engine,$(1)),$(PE_STAGE),$(TOP_STAGE))

.PHONY: check-always trial-forwarded checks check-flat check-flat-timing check-phy-table check-clock-tree check-area check-cell-mix \
        check-reset-x check-scan-flush check-exceptions check-cases check-insertion

check-always:

checks: check-area check-cell-mix check-flat check-reset-x check-scan-flush check-exceptions

# netlists from each level's database, and parasitics
# Routed stages use the flow's extracted SPEF (one set of rules serves both corners). Earlier
# stages get placement estimates, which only serve to try the scripts. The databases are read as
# they are and every run writes these afresh, so that no check starts a flow stage.
$(CHECK_OUT)/%.v: check-always
	@mkdir -p $(@D)
	DB=$(CHECK_FLOW)/$*/$(call stage_of,$*).odb NETLIST=$@ $(OPENROAD) -no_init -threads 1 \
	  -exit scripts/export_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECK_OUT)/%_slow.spef $(CHECK_OUT)/%_fast.spef: check-always
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  DB=$(CHECK_FLOW)/$*/$(call stage_of,$*).odb NETLIST=$(CHECK_OUT)/$*_estimate.v \
	    SPEF=$(CHECK_OUT)/$*_$$corner.spef CORNER=$$corner $(OPENROAD) -no_init -threads 1 \
	    -exit scripts/export_netlist.tcl > $(CHECK_OUT)/$*_$$corner.spef.log 2>&1 \
	    || { tail -5 $(CHECK_OUT)/$*_$$corner.spef.log; exit 1; }; \
	done

spef = $(if $(filter 6_final,$(call stage_of,$(1))),$(CHECK_FLOW)/$(1)/6_final.spef,$(CHECK_OUT)/$(1)_$(2).spef)
estimates = $(foreach level,hasel_dsc port_engine,$(if $(filter 6_final,$(call stage_of,$(level))),,$(CHECK_OUT)/$(level)_$(1).spef))

flat_inputs = $(CHECK_OUT)/hasel_dsc.v $(CHECK_OUT)/port_engine.v $(call estimates,$(1))
flat_env = CORNER=$(1) TOP_NETLIST=$(CHECK_OUT)/hasel_dsc.v PARTITION_NETLIST=$(CHECK_OUT)/port_engine.v \
           TOP_SPEF=$(call spef,hasel_dsc,$(1)) PARTITION_SPEF=$(call spef,port_engine,$(1)) OUT=$(CHECK_OUT)

# flat timing, PHY table and clock trees, one session a corner (the design takes minutes to read)
check-flat: $(call flat_inputs,slow) $(call flat_inputs,fast)
	$(call flat_env,slow) FLAT_CHECKS="flat_timing phy_table clock_tree" $(STA) -no_init -no_splash \
	  -threads $(CHECK_THREADS) -exit scripts/flat_checks.tcl > $(CHECK_OUT)/flat_slow.log 2>&1; status=$$?; \
	grep -E '^(flat_timing|phy_table|clock_tree): (PASS|FAIL)' $(CHECK_OUT)/flat_slow.log; \
	$(call flat_env,fast) FLAT_CHECKS="flat_timing phy_table" $(STA) -no_init -no_splash \
	  -threads $(CHECK_THREADS) -exit scripts/flat_checks.tcl > $(CHECK_OUT)/flat_fast.log 2>&1 || status=1; \
	grep -E '^(flat_timing|phy_table): (PASS|FAIL)' $(CHECK_OUT)/flat_fast.log; exit $$status

check-flat-timing: $(call flat_inputs,slow) $(call flat_inputs,fast)
	$(call flat_env,slow) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECK_OUT)/flat_timing_slow.log 2>&1; status=$$?; tail -1 $(CHECK_OUT)/flat_timing_slow.log; \
	$(call flat_env,fast) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECK_OUT)/flat_timing_fast.log 2>&1 || status=1; tail -1 $(CHECK_OUT)/flat_timing_fast.log; exit $$status

check-phy-table: $(call flat_inputs,slow) $(call flat_inputs,fast)
	$(call flat_env,slow) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/phy_table.tcl \
	  > $(CHECK_OUT)/phy_table_slow.log 2>&1; status=$$?; tail -1 $(CHECK_OUT)/phy_table_slow.log; \
	$(call flat_env,fast) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/phy_table.tcl \
	  > $(CHECK_OUT)/phy_table_fast.log 2>&1 || status=1; tail -1 $(CHECK_OUT)/phy_table_fast.log; exit $$status

# what-if of cell swaps on the forwarded clocks' path (read only), at SS and FF
FORWARDED_TRIALS ?= u_band@/u_fwd_inv INVx1_ASAP7_75t_SL u_outbuf_fwd_clk@ BUFx3_ASAP7_75t_SL u_outbuf_fwd_clk@ BUFx2_ASAP7_75t_SL
trial-forwarded: $(call flat_inputs,slow) $(call flat_inputs,fast)
	for corner in slow fast; do \
	  $(call flat_env,$$corner) TRIALS="$(FORWARDED_TRIALS)" $(STA) -no_init -no_splash -threads $(CHECK_THREADS) \
	    -exit scripts/forwarded_trial.tcl > $(CHECK_OUT)/forwarded_trial_$$corner.log 2>&1 || exit 1; \
	  grep '^trial' $(CHECK_OUT)/forwarded_trial_$$corner.log; \
	done

check-clock-tree: $(call flat_inputs,slow)
	$(call flat_env,slow) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl \
	  > $(CHECK_OUT)/clock_tree_slow.log 2>&1; status=$$?; tail -1 $(CHECK_OUT)/clock_tree_slow.log; exit $$status

# clock insertion that the block presents at its pins, at SS, TT and FF, for the integration notes
# (nominal, one session a corner; the kit's one extraction serves every corner). Not a pass or fail.
check-insertion: $(CHECK_OUT)/hasel_dsc.v $(CHECK_OUT)/port_engine.v
	status=0; for corner in slow typical fast; do \
	  $(call flat_env,$$corner) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/insertion.tcl \
	    > $(CHECK_OUT)/insertion_$$corner.log 2>&1 || status=1; tail -1 $(CHECK_OUT)/insertion_$$corner.log; \
	done; exit $$status

# utilization, channels and flavours of each level
check-area:
	@mkdir -p $(CHECK_OUT)
	status=0; for level in port_engine hasel_dsc; do \
	  stage=$$(test $$level = port_engine && echo $(PE_STAGE) || echo $(TOP_STAGE)); \
	  DB=$(CHECK_FLOW)/$$level/$$stage.odb OUT=$(CHECK_OUT)/area_$$level $(OPENROAD) -no_init -threads 1 \
	    -exit scripts/check_area.tcl > $(CHECK_OUT)/area_$$level.log 2>&1 || status=1; \
	  tail -1 $(CHECK_OUT)/area_$$level.log; \
	done; exit $$status

check-cell-mix: $(CHECK_OUT)/port_engine.v $(CHECK_OUT)/hasel_dsc.v
	status=0; for level in port_engine hasel_dsc; do \
	  $(PYTHON) scripts/cell_mix.py $(CHECK_OUT)/$$level.v --slvt-limit 32 --report $(CHECK_OUT)/cell_mix_$$level.rst \
	    > $(CHECK_OUT)/cell_mix_$$level.log 2>&1 || status=1; \
	  tail -1 $(CHECK_OUT)/cell_mix_$$level.log; \
	done; exit $$status

# simulations on the gate-level netlists
check-reset-x: $(CHECK_OUT)/hasel_dsc.v $(CHECK_OUT)/port_engine.v
	$(PYTHON) scripts/reset_x.py $(CHECK_OUT)/reset_x $^

check-scan-flush: $(CHECK_OUT)/hasel_dsc.v $(CHECK_OUT)/port_engine.v
	status=0; \
	$(PYTHON) scripts/scan_flush.py $(CHECK_OUT)/scan_port_engine port_engine $(CHECK_OUT)/port_engine.v || status=1; \
	$(PYTHON) scripts/scan_flush.py $(CHECK_OUT)/scan_hasel_dsc hasel_dsc $(CHECK_OUT)/hasel_dsc.v \
	  $(CHECK_OUT)/port_engine.v || status=1; exit $$status

# hold cuts inside one clock, each level and mode at both corners
# The partition's descriptor cut runs to tx_clk only, so no partition cut is left that reaches a
# path inside one clock.
# exceptions_run: level, mode, constraint files, cuts
define exceptions_run
	LEVEL=$(1) NETLIST=$(CHECK_OUT)/$(1).v SPEF=$(call spef,$(1),$$corner) CORNER=$$corner \
	  $(if $(filter hasel_dsc,$(1)),LIBS=$(CHECK_FLOW)/port_engine/port_engine_$$corner.lib) \
	  SDC="$(3)" CUTS="$(4)" REPORT=$(CHECK_OUT)/exceptions_$(1)_$(2)_$$corner.txt \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/exceptions_hold.tcl \
	  > $(CHECK_OUT)/exceptions_$(1)_$(2)_$$corner.log 2>&1 || status=1; \
	tail -1 $(CHECK_OUT)/exceptions_$(1)_$(2)_$$corner.log;
endef

check-exceptions: $(CHECK_OUT)/hasel_dsc.v $(CHECK_OUT)/port_engine.v $(call estimates,slow) $(call estimates,fast)
	status=0; for corner in slow fast; do \
	  $(call exceptions_run,hasel_dsc,func,constraints/hasel_dsc.func.sdc,to synchronizers from held_words) \
	  $(call exceptions_run,hasel_dsc,shift,constraints/hasel_dsc.shift.sdc,from held_words) \
	done; exit $$status

# Every check must fail on its case, with the miss it was built for, and pass on the stand-in.
# expect_miss: log name, pattern of the miss, command
define expect_miss
	@mkdir -p $(CASE_OUT)
	@if $(3) > $(CASE_OUT)/$(1).log 2>&1; then \
	  echo "check-cases: $(1) passed a failing case"; exit 1; \
	elif grep -q "$(2)" $(CASE_OUT)/$(1).log; then \
	  echo "check-cases: $(1) fails as it should: $$(grep -h ': FAIL' $(CASE_OUT)/$(1).log | tail -1)"; \
	else \
	  echo "check-cases: $(1) failed for another reason, see $(CASE_OUT)/$(1).log"; exit 1; \
	fi
endef

MINI := tests/cases/flat_mini
mini_env = CORNER=slow SDC=$(MINI)/mini.sdc FLAT_CROSSINGS=0 OUT=$(CASE_OUT)/mini_$(1)/out \
           PARTITION_SDC="constraints/port_engine.func.sdc" \
           TOP_NETLIST=$(CASE_OUT)/mini_$(1)/top.v PARTITION_NETLIST=$(CASE_OUT)/mini_$(1)/partition.v \
           TOP_SPEF=$(CASE_OUT)/mini_$(1)/top.spef PARTITION_SPEF=$(CASE_OUT)/mini_$(1)/partition.spef

check-cases:
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_good
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_slow --slow-core-path
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_late --late-pin
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_skewed --skewed-clock
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_dropped --drop-net
	$(PYTHON) $(MINI)/make_mini.py $(CASE_OUT)/mini_slow_pin --slow-pin-path
	for script in flat_timing phy_table clock_tree; do \
	  $(call mini_env,good) $(STA) -no_init -no_splash -threads 1 -exit scripts/$$script.tcl \
	    > $(CASE_OUT)/mini_good_$$script.log 2>&1 || { tail -1 $(CASE_OUT)/mini_good_$$script.log; exit 1; }; \
	  tail -1 $(CASE_OUT)/mini_good_$$script.log; \
	done
	$(call expect_miss,flat_timing_slow_path,setup WNS -,$(call mini_env,slow) $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl)
	$(call expect_miss,flat_timing_no_spef,no file,$(call mini_env,good) PARTITION_SPEF=$(CASE_OUT)/none.spef $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl)
	$(call expect_miss,flat_timing_unmatched_exception,matches nothing in u_port0,$(call mini_env,good) FLAT_CROSSINGS=1 $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl)
	$(call expect_miss,flat_timing_dropped_net,4 unannotated drivers,$(call mini_env,dropped) $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl)
	$(call expect_miss,flat_timing_pin_to_band,slow setup WNS -[1-9][0-9]\.[0-9] ps,$(call mini_env,slow_pin) $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl)
	$(call expect_miss,phy_table_late_pin,slow 0 of 4 ports pass,$(call mini_env,late) $(STA) -no_init -no_splash -threads 1 -exit scripts/phy_table.tcl)
	$(call expect_miss,clock_tree_skewed,FAIL. slow clk_core skew,$(call mini_env,skewed) $(STA) -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl)
	$(call expect_miss,area_wide_channel,channels 10.80. 18.80,DB=tests/cases/area_wide_channel/hasel_dsc.def LEFS=tests/cases/area_wide_channel/port_engine.lef OUT=$(CASE_OUT)/area_wide_channel $(OPENROAD) -no_init -threads 1 -exit scripts/check_area.tcl)
	$(call expect_miss,cell_mix_slvt_flops,SLVT over the limit,$(PYTHON) scripts/cell_mix.py tests/cases/cell_mix_slvt_flops/netlist.v --slvt-limit 32)
	$(call expect_miss,reset_x_held_flag,X or Z on apb_pslverr,$(PYTHON) scripts/reset_x.py $(CASE_OUT)/reset_x_held_flag tests/cases/reset_x_held_flag/hasel_dsc.v)
	$(call expect_miss,scan_flush_enable_tied,1 of 2 chains shift clean,$(PYTHON) scripts/scan_flush.py $(CASE_OUT)/scan_flush_enable_tied scan_demo tests/cases/scan_flush_enable_tied/scan_demo.v)
	$(call expect_miss,exceptions_hold_shift,worst hold -,LEVEL=exceptions_hold_shift NETLIST=tests/cases/exceptions_hold_shift/shift.v SDC=tests/cases/exceptions_hold_shift/shift.sdc CORNER=fast CUTS="from held_words" REPORT=$(CASE_OUT)/exceptions_hold_shift.txt $(STA) -no_init -no_splash -threads 1 -exit scripts/exceptions_hold.tcl)
