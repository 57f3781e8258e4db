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
PROJECT_ROOT := $(CURDIR)

export FLOW_HOME THREADS FLOW_CI

.PHONY: all synth floorplan place views \
        port_engine-synth port_engine-floorplan port_engine-pdn port_engine-place port_engine-views \
        hasel_dsc-synth hasel_dsc-floorplan hasel_dsc-pdn hasel_dsc-place \
        signoff signoff-design signoff-early check-floorplan ci clean FORCE

all: place

synth: port_engine-synth hasel_dsc-synth
floorplan: port_engine-floorplan hasel_dsc-floorplan
place: port_engine-place hasel_dsc-place
views: port_engine-views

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
	  PARTITION_VIEWS=$(PE) $(OPENROAD) -no_init -threads $(THREADS) -exit $(4) \
	  > $(dir $(3))logs/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -30 $(dir $(3))logs/$(notdir $(basename $(3))).log; exit 1; }
endef

# port_engine

port_engine-synth: $(PE)/1_synth.v
port_engine-floorplan: $(PE)/2_floorplan.odb
port_engine-pdn: $(PE)/3_pdn.odb
port_engine-place: $(PE)/4_place.odb
port_engine-views: $(PE)/port_engine.lef

$(PE)/synth.md5: STAMP_INPUTS = $(PE_RTL) flow/asap7.mk flow/port_engine/config.mk flow/cells/clock_gate.v
$(PE)/1_synth.v: $(PE)/synth.md5
	rm -rf $(PE)/orfs
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/port_engine/config.mk WORK_HOME=$(abspath $(PE)/orfs) \
	  $(abspath $(PE)/orfs)/results/asap7/port_engine/base/1_2_yosys.v
	cp $(PE)/orfs/results/asap7/port_engine/base/1_2_yosys.v $@
	mkdir -p $(PE)/reports && cp $(PE)/orfs/reports/asap7/port_engine/base/synth_stat.txt $(PE)/reports/

$(PE)/floorplan.md5: STAMP_INPUTS = $(PE)/1_synth.v $(OPEN) flow/scan.tcl flow/pins.tcl \
                                   flow/port_engine/floorplan.tcl constraints/port_engine.func.sdc
$(PE)/floorplan.md5: $(PE)/1_synth.v
$(PE)/2_floorplan.odb: $(PE)/floorplan.md5
	$(call stage,port_engine,$(PE)/1_synth.v,$@,flow/port_engine/floorplan.tcl)

$(PE)/pdn.md5: STAMP_INPUTS = $(PE)/2_floorplan.odb $(OPEN) flow/port_engine/pdn.tcl
$(PE)/pdn.md5: $(PE)/2_floorplan.odb
$(PE)/3_pdn.odb: $(PE)/pdn.md5
	$(call stage,port_engine,$(PE)/2_floorplan.odb,$@,flow/port_engine/pdn.tcl)

$(PE)/place.md5: STAMP_INPUTS = $(PE)/3_pdn.odb $(OPEN) flow/scan.tcl flow/place.tcl \
                                constraints/port_engine.func.sdc
$(PE)/place.md5: $(PE)/3_pdn.odb
$(PE)/4_place.odb: $(PE)/place.md5
	$(call stage,port_engine,$(PE)/3_pdn.odb,$@,flow/place.tcl)

# abstract views for the top, written from the placed partition, one corner a session
$(PE)/views.md5: STAMP_INPUTS = $(PE)/4_place.odb $(OPEN) flow/abstract.tcl constraints/port_engine.func.sdc
$(PE)/views.md5: $(PE)/4_place.odb
$(PE)/port_engine.lef: $(PE)/views.md5
	$(call stage,port_engine,$(PE)/4_place.odb,$(PE)/port_engine_slow.lib,flow/abstract.tcl)
	$(call stage,port_engine,$(PE)/4_place.odb,$(PE)/port_engine_fast.lib,flow/abstract.tcl)
	$(call stage,port_engine,$(PE)/4_place.odb,$@,flow/abstract.tcl)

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

$(TOP)/floorplan.md5: STAMP_INPUTS = $(TOP)/1_synth.v $(PE)/port_engine.lef $(PE)/port_engine_slow.lib \
                                    $(PE)/port_engine_fast.lib $(OPEN) flow/scan.tcl flow/pins.tcl \
                                    flow/hasel_dsc/floorplan.tcl constraints/hasel_dsc.func.sdc
$(TOP)/floorplan.md5: $(TOP)/1_synth.v $(PE)/port_engine.lef
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.md5
	$(call stage,hasel_dsc,$(TOP)/1_synth.v,$@,flow/hasel_dsc/floorplan.tcl)

$(TOP)/pdn.md5: STAMP_INPUTS = $(TOP)/2_floorplan.odb $(OPEN) flow/hasel_dsc/pdn.tcl
$(TOP)/pdn.md5: $(TOP)/2_floorplan.odb
$(TOP)/3_pdn.odb: $(TOP)/pdn.md5
	$(call stage,hasel_dsc,$(TOP)/2_floorplan.odb,$@,flow/hasel_dsc/pdn.tcl)

$(TOP)/place.md5: STAMP_INPUTS = $(TOP)/3_pdn.odb $(OPEN) flow/scan.tcl flow/place.tcl \
                                 constraints/hasel_dsc.func.sdc
$(TOP)/place.md5: $(TOP)/3_pdn.odb
$(TOP)/4_place.odb: $(TOP)/place.md5
	$(call stage,hasel_dsc,$(TOP)/3_pdn.odb,$@,flow/place.tcl)

# sign-off

SIGNOFF_LEVELS := port_engine hasel_dsc

signoff-design:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -D run=$(RUN) --out build/flow/signoff/$$level.design || exit 1; \
	done

signoff-early: $(PE)/4_place.odb $(TOP)/1_synth.v
	signoff run signoff/port_engine.toml --early $(PE)/4_place.odb -D run=$(RUN)
	signoff run signoff/hasel_dsc.toml --early $(TOP)/1_synth.v -D run=$(RUN)

signoff:
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml -D run=$(RUN) || exit 1; done

check-floorplan: $(PE)/4_place.odb
	LEVEL=port_engine STAGE_IN=$(PE)/4_place.odb FLOORPLAN=$(PE)/2_floorplan.odb RUN_DIR=$(BUILD) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)
