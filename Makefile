# Hasel-DSC implementation flow
#
# Every stage writes its database under build/flow/$(RUN)/<level>/. A stage reruns only when
# the content of its inputs changes: each has a stamp file holding the md5 sums of its inputs,
# rewritten only when they differ.

RUN ?= main
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

BUILD := build/flow/$(RUN)
PE := $(BUILD)/port_engine
TOP := $(BUILD)/hasel_dsc
# The top reads the partition's views from here; a run may point it at another run's.
PARTITION_VIEWS ?= $(PE)
PROJECT_ROOT := $(CURDIR)

export FLOW_HOME THREADS FLOW_CI

LEVEL_STAGES := synth floorplan pdn place cts groute droute final reports gds views
.PHONY: all trial-band band-timing check-window synth floorplan place cts route final views \
        $(foreach stage,$(LEVEL_STAGES),port_engine-$(stage) hasel_dsc-$(stage)) \
        port_engine-eco hasel_dsc-eco signoff signoff-design signoff-early check-floorplan check-floorplan-top ci clean FORCE

all: views

synth: port_engine-synth hasel_dsc-synth
floorplan: port_engine-floorplan hasel_dsc-floorplan
place: port_engine-place hasel_dsc-place
cts: port_engine-cts hasel_dsc-cts
route: port_engine-droute hasel_dsc-droute
final: port_engine-final hasel_dsc-final

# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, the netlist and SPEF of the
# final stage, and the SDC of both modes from the reports
# The kit's extraction rules have one corner, so one SPEF serves every corner.
views: port_engine-views port_engine-gds port_engine-reports hasel_dsc-views hasel_dsc-gds hasel_dsc-reports

# content stamps
%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# sources
COMMON_RTL := rtl/dsc_pkg.sv $(wildcard rtl/common/*.sv)
PE_RTL := $(COMMON_RTL) rtl/mem/rb_mem.sv $(wildcard rtl/port_engine/*.sv)
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/mem/*.sv) $(wildcard rtl/port_engine/*.sv) $(wildcard rtl/top/*.sv)
OPEN := flow/open.tcl flow/checks.tcl

# ORFS synthesis
# The platform sets DONT_USE_CELLS itself, so it is given on the command line. Flops without a
# scan twin (the Q-output DFFHQx4 and DFFLQx4) and flops of other flavours are kept out.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_ROOT=$(PROJECT_ROOT) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_SYNTH)"

# one openroad stage: LEVEL, input, output, script
define stage
	@mkdir -p $(dir $(3))logs
	LEVEL=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) RUN_DIR=$(BUILD) SDC=constraints/$(1).func.sdc \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -no_init -threads $(THREADS) -exit $(4) \
	  > $(dir $(3))logs/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -30 $(dir $(3))logs/$(notdir $(basename $(3))).log; exit 1; }
endef

# reports of a routed level: LEVEL, mode, corner
define report
	@mkdir -p $(BUILD)/$(1)/logs
	MODE=$(2) CORNER=$(3) LEVEL=$(1) STAGE_IN=$(BUILD)/$(1)/6_final.odb STAGE_OUT=$(BUILD)/$(1)/6_final.odb \
	  RUN_DIR=$(BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -no_init -threads 2 -exit flow/final_report.tcl \
	  > $(BUILD)/$(1)/logs/8_report_$(2)_$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/8_report_$(2)_$(3).log; exit 1; }
endef

# kit layout for the stream: technology and cell LEFs, cell GDS of every flavour
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# port_engine

port_engine-synth: $(PE)/1_synth.v
port_engine-floorplan: $(PE)/2_floorplan.odb
port_engine-pdn: $(PE)/3_pdn.odb
port_engine-place: $(PE)/4_place.odb
port_engine-views: $(PE)/port_engine.lef

$(PE)/synth.md5: STAMP_INPUTS = $(PE_RTL) flow/asap7.mk flow/port_engine/config.mk flow/cells/clock_gate.v flow/synth_memories.tcl \
                               flow/synth_registers.tcl
$(PE)/1_synth.v: $(PE)/synth.md5
	rm -rf $(PE)/orfs
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/port_engine/config.mk WORK_HOME=$(abspath $(PE)/orfs) \
	  $(abspath $(PE)/orfs)/results/asap7/port_engine/base/1_2_yosys.v
	cp $(PE)/orfs/results/asap7/port_engine/base/1_2_yosys.v $@
	mkdir -p $(PE)/reports && cp $(PE)/orfs/reports/asap7/port_engine/base/synth_stat.txt $(PE)/reports/

$(PE)/floorplan.md5: STAMP_INPUTS = $(PE)/1_synth.v $(OPEN) flow/scan.tcl flow/pins.tcl flow/outstage.tcl \
                                   flow/port_engine/floorplan.tcl constraints/port_engine.func.sdc
$(PE)/floorplan.md5: $(PE)/1_synth.v
$(PE)/2_floorplan.odb: $(PE)/floorplan.md5
	$(call stage,port_engine,$(PE)/1_synth.v,$@,flow/port_engine/floorplan.tcl)

$(PE)/pdn.md5: STAMP_INPUTS = $(PE)/2_floorplan.odb $(OPEN) flow/port_engine/pdn.tcl
$(PE)/pdn.md5: $(PE)/2_floorplan.odb
$(PE)/3_pdn.odb: $(PE)/pdn.md5
	$(call stage,port_engine,$(PE)/2_floorplan.odb,$@,flow/port_engine/pdn.tcl)

$(PE)/place.md5: STAMP_INPUTS = $(PE)/3_pdn.odb $(OPEN) flow/scan.tcl flow/place.tcl flow/outstage.tcl \
                                constraints/port_engine.func.sdc
$(PE)/place.md5: $(PE)/3_pdn.odb
$(PE)/4_place.odb: $(PE)/place.md5
	$(call stage,port_engine,$(PE)/3_pdn.odb,$@,flow/place.tcl)

# abstract views for the top, written from the routed partition, one corner a session
$(PE)/views.md5: STAMP_INPUTS = $(PE)/6_final.odb $(PE)/6_final.spef $(OPEN) flow/abstract.tcl constraints/port_engine.func.sdc
$(PE)/views.md5: $(PE)/6_final.odb
$(PE)/port_engine.lef: $(PE)/views.md5
	$(call stage,port_engine,$(PE)/6_final.odb,$(PE)/port_engine_slow.lib,flow/abstract.tcl)
	$(call stage,port_engine,$(PE)/6_final.odb,$(PE)/port_engine_fast.lib,flow/abstract.tcl)
	$(call stage,port_engine,$(PE)/6_final.odb,$(PE)/port_engine_typical.lib,flow/abstract.tcl)
	$(call stage,port_engine,$(PE)/6_final.odb,$@,flow/abstract.tcl)

# hasel_dsc

hasel_dsc-synth: $(TOP)/1_synth.v
hasel_dsc-floorplan: $(TOP)/2_floorplan.odb
hasel_dsc-pdn: $(TOP)/3_pdn.odb
hasel_dsc-place: $(TOP)/4_place.odb

$(TOP)/synth.md5: STAMP_INPUTS = $(TOP_RTL) flow/asap7.mk flow/hasel_dsc/config.mk flow/cells/clock_gate.v
$(TOP)/1_synth.v: $(TOP)/synth.md5
	rm -rf $(TOP)/orfs
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hasel_dsc/config.mk WORK_HOME=$(abspath $(TOP)/orfs) \
	  $(abspath $(TOP)/orfs)/results/asap7/hasel_dsc/base/1_2_yosys.v
	cp $(TOP)/orfs/results/asap7/hasel_dsc/base/1_2_yosys.v $@
	mkdir -p $(TOP)/reports && cp $(TOP)/orfs/reports/asap7/hasel_dsc/base/synth_stat.txt $(TOP)/reports/

PE_VIEWS := $(PARTITION_VIEWS)/port_engine.lef $(foreach corner,slow fast typical,$(PARTITION_VIEWS)/port_engine_$(corner).lib)

# the partition's Liberty views come with its LEF
$(filter %.lib,$(PE_VIEWS)): $(PARTITION_VIEWS)/port_engine.lef
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }
$(TOP)/floorplan.md5: STAMP_INPUTS = $(TOP)/1_synth.v $(PE_VIEWS) $(OPEN) flow/scan.tcl flow/pins.tcl \
                                    flow/hasel_dsc/floorplan.tcl flow/hasel_dsc/band.tcl constraints/hasel_dsc.func.sdc
$(TOP)/floorplan.md5: $(TOP)/1_synth.v $(PARTITION_VIEWS)/port_engine.lef
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.md5
	$(call stage,hasel_dsc,$(TOP)/1_synth.v,$@,flow/hasel_dsc/floorplan.tcl)

$(TOP)/pdn.md5: STAMP_INPUTS = $(TOP)/2_floorplan.odb $(OPEN) flow/hasel_dsc/pdn.tcl
$(TOP)/pdn.md5: $(TOP)/2_floorplan.odb
$(TOP)/3_pdn.odb: $(TOP)/pdn.md5
	$(call stage,hasel_dsc,$(TOP)/2_floorplan.odb,$@,flow/hasel_dsc/pdn.tcl)

$(TOP)/place.md5: STAMP_INPUTS = $(TOP)/3_pdn.odb $(OPEN) flow/scan.tcl flow/place.tcl flow/outstage.tcl \
                                 constraints/hasel_dsc.func.sdc $(PE_VIEWS)
$(TOP)/place.md5: $(TOP)/3_pdn.odb
$(TOP)/4_place.odb: $(TOP)/place.md5
	$(call stage,hasel_dsc,$(TOP)/3_pdn.odb,$@,flow/place.tcl)

# clock trees, routing, the routed database, its reports and its GDS: LEVEL, folder, extra inputs,
# the routed database that the final stage reads
POST_PLACE := flow/settings.tcl flow/clocks.tcl flow/outstage.tcl
define routed_stages
$(2)/cts.md5: STAMP_INPUTS = $(2)/4_place.odb $(OPEN) $(POST_PLACE) flow/cts.tcl constraints/$(1).func.sdc $(3)
$(2)/cts.md5: $(2)/4_place.odb
$(2)/5_cts.odb: $(2)/cts.md5
	$$(call stage,$(1),$(2)/4_place.odb,$$@,flow/cts.tcl)

$(2)/groute.md5: STAMP_INPUTS = $(2)/5_cts.odb $(OPEN) $(POST_PLACE) flow/groute.tcl constraints/$(1).func.sdc $(3)
$(2)/groute.md5: $(2)/5_cts.odb
$(2)/6_groute.odb: $(2)/groute.md5
	$$(call stage,$(1),$(2)/5_cts.odb,$$@,flow/groute.tcl)

$(2)/droute.md5: STAMP_INPUTS = $(2)/6_groute.odb $(OPEN) flow/settings.tcl flow/droute.tcl
$(2)/droute.md5: $(2)/6_groute.odb
$(2)/7_droute.odb: $(2)/droute.md5
	$$(call stage,$(1),$(2)/6_groute.odb,$$@,flow/droute.tcl)

$(2)/final.md5: STAMP_INPUTS = $(4) $(OPEN) flow/final.tcl
$(2)/final.md5: $(4)
$(2)/6_final.odb: $(2)/final.md5
	$$(call stage,$(1),$(4),$$@,flow/final.tcl)

# reports of both modes at both corners, and the SDC of each mode
$(2)/reports/8_final_%_summary.txt: $(2)/6_final.odb flow/final_report.tcl flow/report.tcl \
                                    constraints/$(1).func.sdc constraints/$(1).shift.sdc \
                                    $(3)
	$$(call report,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)))

$(1)-cts: $(2)/5_cts.odb
$(1)-groute: $(2)/6_groute.odb
$(1)-droute: $(2)/7_droute.odb
$(1)-final: $(2)/6_final.odb
$(1)-reports: $(foreach run,func_slow func_fast shift_slow shift_fast,$(2)/reports/8_final_$(run)_summary.txt)
$(1)-gds: $(2)/6_final.gds
endef

# partition: wire edits on the routed database, ahead of the final stage
$(PE)/repair.md5: STAMP_INPUTS = $(PE)/7_droute.odb $(OPEN) flow/port_engine/route_repair.tcl
$(PE)/repair.md5: $(PE)/7_droute.odb
$(PE)/7_repair.odb: $(PE)/repair.md5
	$(call stage,port_engine,$(PE)/7_droute.odb,$@,flow/port_engine/route_repair.tcl)

port_engine-repair: $(PE)/7_repair.odb

# ECO rounds on a routed database, ahead of the final stage: hold at both levels, and at the top
# slew, capacitance and the clock groups' balance
# Round 1 reads the routed database and round n the one before. A round whose input has nothing
# to repair passes it on unchanged, so a fixed number of rounds bounds them and the final stage
# reads the last one. PE_ECO and ECO give each level's number of rounds, at most six; 0 leaves
# the stage out. Each round's first session extracts its input's parasitics, on which the second
# one repairs.
eco_name = 7_eco$(filter-out 1,$(1))
# routed rounds' databases: LEVEL folder, first input, number of rounds
eco_input = $(if $(filter 1,$(3)),$(2),$(1)/$(call eco_name,$(word $(3),0 1 2 3 4 5)).odb)
eco_last = $(if $(3),$(1)/$(call eco_name,$(lastword $(wordlist 1,$(3),1 2 3 4 5 6))).odb,$(2))
# one round: level, folder, first input, round number, script and other inputs
define eco_round
$(2)/$(subst 7_,,$(call eco_name,$(4))).md5: STAMP_INPUTS = $(call eco_input,$(2),$(3),$(4)) $(5)
$(2)/$(subst 7_,,$(call eco_name,$(4))).md5: $(call eco_input,$(2),$(3),$(4))
$(2)/$(call eco_name,$(4)).odb: $(2)/$(subst 7_,,$(call eco_name,$(4))).md5
	$$(call stage,$(1),$(call eco_input,$(2),$(3),$(4)),$(2)/$(call eco_name,$(4))_parasitics.spef,flow/$(1)/eco.tcl)
	$$(call stage,$(1),$(call eco_input,$(2),$(3),$(4)),$$@,flow/$(1)/eco.tcl)
endef

PE_ECO ?= 1
PE_ECO_INPUTS := $(OPEN) flow/settings.tcl flow/eco_route.tcl flow/port_engine/eco.tcl constraints/port_engine.func.sdc
PE_ROUTED := $(call eco_last,$(PE),$(PE)/7_repair.odb,$(filter-out 0,$(PE_ECO)))
$(foreach round,$(wordlist 1,$(PE_ECO),1 2 3 4 5 6),$(eval $(call eco_round,port_engine,$(PE),$(PE)/7_repair.odb,$(round),$(PE_ECO_INPUTS))))
port_engine-eco: $(PE_ROUTED)

$(eval $(call routed_stages,port_engine,$(PE),,$(PE_ROUTED)))

# top
ECO ?= 3
ECO_INPUTS := $(OPEN) flow/settings.tcl flow/clocks.tcl flow/outstage.tcl flow/trunk.tcl flow/hasel_dsc/band.tcl \
              flow/eco_route.tcl flow/hasel_dsc/eco.tcl constraints/hasel_dsc.func.sdc $(PE_VIEWS)
TOP_ROUTED := $(call eco_last,$(TOP),$(TOP)/7_droute.odb,$(filter-out 0,$(ECO)))
$(eval $(call routed_stages,hasel_dsc,$(TOP),$(PE_VIEWS) flow/trunk.tcl flow/hasel_dsc/band.tcl,$(TOP_ROUTED)))
$(foreach round,$(wordlist 1,$(ECO),1 2 3 4 5 6),$(eval $(call eco_round,hasel_dsc,$(TOP),$(TOP)/7_droute.odb,$(round),$(ECO_INPUTS))))

hasel_dsc-eco: $(TOP_ROUTED)

# GDS: the routed DEF with the kit's cells, and at the top the GDS of the partition whose views it
# was built on
$(PE)/6_final.gds: $(PE)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(PE)/6_final.def $@ port_engine \
	  --lefs $(KIT_LEFS) $(PLATFORM)/lef/fakeregfile_128x64.lef --gds $(KIT_GDS) \
	  > $(PE)/logs/8_gds.log 2>&1 || { tail -30 $(PE)/logs/8_gds.log; exit 1; }

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION_VIEWS)/6_final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(TOP)/6_final.def $@ hasel_dsc \
	  --lefs $(KIT_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	         $(PARTITION_VIEWS)/port_engine.lef \
	  --gds $(KIT_GDS) $(PARTITION_VIEWS)/6_final.gds \
	  > $(TOP)/logs/8_gds.log 2>&1 || { tail -30 $(TOP)/logs/8_gds.log; exit 1; }

# abstract views of the top for integration, as for the partition
$(TOP)/views.md5: STAMP_INPUTS = $(TOP)/6_final.odb $(TOP)/6_final.spef $(OPEN) flow/abstract.tcl constraints/hasel_dsc.func.sdc $(PE_VIEWS)
$(TOP)/views.md5: $(TOP)/6_final.odb
$(TOP)/hasel_dsc.lef: $(TOP)/views.md5
	$(call stage,hasel_dsc,$(TOP)/6_final.odb,$(TOP)/hasel_dsc_slow.lib,flow/abstract.tcl)
	$(call stage,hasel_dsc,$(TOP)/6_final.odb,$(TOP)/hasel_dsc_fast.lib,flow/abstract.tcl)
	$(call stage,hasel_dsc,$(TOP)/6_final.odb,$(TOP)/hasel_dsc_typical.lib,flow/abstract.tcl)
	$(call stage,hasel_dsc,$(TOP)/6_final.odb,$@,flow/abstract.tcl)

hasel_dsc-views: $(TOP)/hasel_dsc.lef

# sign-off

SIGNOFF_LEVELS := port_engine hasel_dsc

signoff-design:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage -D run=$(RUN) --out build/flow/signoff/$$level.design || exit 1; \
	done

signoff-early: $(PE)/4_place.odb $(TOP)/1_synth.v
	signoff run signoff/port_engine.toml --early $(PE)/4_place.odb -D run=$(RUN)
	signoff run signoff/hasel_dsc.toml --early $(TOP)/1_synth.v -D run=$(RUN)

# sign-off of both levels of one build folder, the partition first, each with its own output folder
# The top's levels check takes the partition's run from the folder beside its own, matched by the
# digest of the partition's GDS, and its power counts every partition copy with that run's figure.
# So the top must be built on this folder's partition. The GDS carries one fixed date (flow/gds.py),
# so a stream made again from the same layout keeps its digest. Each run records its figures in
# runs/signoff.csv, which is committed after it. The project's own checks and the hand-off views
# follow the top's build, beside its sign-off.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(PARTITION_VIEWS)),$(abspath $(PE)))
$(error signoff: the top would be built on $(PARTITION_VIEWS), not on this run's partition)
endif
endif
# cores for each sign-off run (signoff run -j)
SIGNOFF_JOBS ?= 6
# The partition's run needs only the partition, so with make -j it runs while the top is built.
# Each runs on every call; a failed run leaves its exit status in its verdict file, and the
# overall target fails at the end.
SIGNOFF_OUT := build/flow/signoff/$(RUN)
$(SIGNOFF_OUT)/port_engine.verdict: $(PE)/6_final.gds $(PE)/port_engine.lef FORCE
	@mkdir -p $(@D)
	signoff run signoff/port_engine.toml -j $(SIGNOFF_JOBS) -D run=$(RUN) --record --out $(SIGNOFF_OUT)/port_engine; echo $$? > $@
$(SIGNOFF_OUT)/hasel_dsc.verdict: $(TOP)/6_final.gds $(SIGNOFF_OUT)/port_engine.verdict FORCE
	@mkdir -p $(@D)
	signoff run signoff/hasel_dsc.toml -j $(SIGNOFF_JOBS) -D run=$(RUN) --record --out $(SIGNOFF_OUT)/hasel_dsc; echo $$? > $@
$(SIGNOFF_OUT)/checks.verdict: $(TOP)/6_final.gds FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory RUN=$(RUN) checks; echo $$? > $@
signoff: $(SIGNOFF_OUT)/port_engine.verdict $(SIGNOFF_OUT)/hasel_dsc.verdict $(SIGNOFF_OUT)/checks.verdict views
	status=0; for verdict in $(SIGNOFF_LEVELS) checks; do \
	  test "$$(cat $(SIGNOFF_OUT)/$$verdict.verdict)" = 0 || { echo "signoff: $$verdict failed"; status=1; }; \
	done; exit $$status

check-floorplan: $(PE)/4_place.odb
	LEVEL=port_engine STAGE_IN=$(PE)/4_place.odb FLOORPLAN=$(PE)/2_floorplan.odb RUN_DIR=$(BUILD) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The top is checked on its tree stage, which joins each transmit chain's scan output to the end
# of its band; until then the output hangs on the partition's pin, as the shared place stage left it.
check-floorplan-top: $(TOP)/5_cts.odb
	LEVEL=hasel_dsc STAGE_IN=$(TOP)/5_cts.odb FLOORPLAN=$(TOP)/2_floorplan.odb RUN_DIR=$(BUILD) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# What-if of the PHY output stage in the top's band, on the routed top of RUN (read only), for the
# chain of the partition and one a delay cell shorter, at SS and FF
TRIAL_CHAINS := INVx1+HB3xp67 INVx1+HB2xp67
trial-band:
	@mkdir -p $(BUILD)/trials
	status=0; pids=; for corner in slow fast; do for chain in $(TRIAL_CHAINS); do \
	  THREADS=2 LEVEL=hasel_dsc CORNER=$$corner CHAIN="$$(echo $$chain | tr + ' ')" STAGE_IN=$(TOP)/6_final.odb \
	    RUN_DIR=$(BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -no_init -threads 2 -exit \
	    scripts/band_trial.tcl > $(BUILD)/trials/band_$${corner}_$$chain.log 2>&1 & pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^band trial: .*port 0" $(BUILD)/trials/band_*.log || status=1; exit $$status

# Timing of the band's output stages on the clock tree stage's database of RUN, at SS and FF, each in
# a session of its own
band-timing:
	@test -f $(TOP)/5_cts.odb || { echo "band-timing: no $(TOP)/5_cts.odb"; exit 1; }
	@mkdir -p $(BUILD)/trials
	status=0; pids=; for corner in slow fast; do \
	  THREADS=2 LEVEL=hasel_dsc CORNER=$$corner STAGE_IN=$(TOP)/5_cts.odb RUN_DIR=$(BUILD) \
	    PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -no_init -threads 2 -exit \
	    scripts/band_timing.tcl > $(BUILD)/trials/band_timing_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^band timing: " $(BUILD)/trials/band_timing_*.log || status=1; exit $$status

# the bench with the PHY pin checks bound to every partition, and its two delayed-pin cases, each
# of which must fail every run
check-window:
	tests/window/run.sh

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)

# the project's own checks beside sign-off
include scripts/checks.mk
include scripts/proofs.mk
