# ECO 1 stage on release 1.1's routed top, outside the default build:
#   make -f Makefile -f eco/eco1.mk hasel_dsc_eco1

# ECO 1: a functional change on the routed top
# The patch in ECO1_PATCH goes onto a copy of the committed RTL, which is synthesized with the
# top's own settings (the copy links to the project's flow and constraints). The ECO stage takes
# the changed registers' cones from that netlist into the routed top of ECO1_BASE, whose folder
# also holds the netlist it was built from. Everything lands in $(BUILD)/eco1/hasel_dsc.
ECO1_PATCH ?= eco/rtl.patch
ECO1_BASE ?= $(TOP)
ECO1 := $(BUILD)/eco1/hasel_dsc
ECO1_SOURCE := $(BUILD)/eco1/source
ECO1_ORFS := $(abspath $(ECO1)/orfs)

.PHONY: hasel_dsc_eco1-synth hasel_dsc_eco1 hasel_dsc_eco1-reports hasel_dsc_eco1-gds
hasel_dsc_eco1-synth: $(ECO1)/1_synth.v
hasel_dsc_eco1: $(ECO1)/6_final.odb
hasel_dsc_eco1-reports: $(foreach run,func_slow func_fast shift_slow shift_fast,$(ECO1)/reports/8_final_$(run)_summary.txt)
hasel_dsc_eco1-gds: $(ECO1)/6_final.gds

$(ECO1)/synth.md5: STAMP_INPUTS = $(ECO1_PATCH) $(TOP_RTL) flow/asap7.mk flow/hasel_dsc/config.mk flow/cells/clock_gate.v
$(ECO1)/1_synth.v: $(ECO1)/synth.md5
	rm -rf $(ECO1_SOURCE) $(ECO1)/orfs
	mkdir -p $(ECO1_SOURCE)
	git archive HEAD rtl | tar -x -C $(ECO1_SOURCE)
	patch -s --fuzz=0 -p1 -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	ln -s $(PROJECT_ROOT)/flow $(PROJECT_ROOT)/constraints $(ECO1_SOURCE)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_ROOT=$(abspath $(ECO1_SOURCE)) NUM_CORES=1 \
	  DONT_USE_CELLS="$(DONT_USE_SYNTH)" DESIGN_CONFIG=$(abspath $(ECO1_SOURCE))/flow/hasel_dsc/config.mk \
	  WORK_HOME=$(ECO1_ORFS) $(ECO1_ORFS)/results/asap7/hasel_dsc/base/1_2_yosys.v
	cp $(ECO1_ORFS)/results/asap7/hasel_dsc/base/1_2_yosys.v $@
	mkdir -p $(ECO1)/reports && cp $(ECO1_ORFS)/reports/asap7/hasel_dsc/base/synth_stat.txt $(ECO1)/reports/

# one session of the ECO: input, output, script
ECO1_ENV = LEVEL=hasel_dsc RUN_DIR=$(BUILD)/eco1 SDC=constraints/hasel_dsc.func.sdc PARTITION_VIEWS=$(PARTITION_VIEWS) \
           ECO_NETLIST=$(ECO1)/1_synth.odb ECO_REFERENCE=$(ECO1)/1_base_synth.odb ECO_CLASSES=$(ECO1)/1_classes.txt
define eco1_stage
	@mkdir -p $(ECO1)/logs
	$(ECO1_ENV) STAGE_IN=$(1) STAGE_OUT=$(2) $(OPENROAD) -no_init -threads $(THREADS) -exit $(3) \
	  > $(ECO1)/logs/$(notdir $(basename $(2))).log 2>&1 || { tail -30 $(ECO1)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

# both netlists linked, for the comparison of cones
$(ECO1)/1_synth.odb: $(ECO1)/1_synth.v flow/hasel_dsc/eco1.tcl $(OPEN) $(PE_VIEWS)
	$(call eco1_stage,$<,$@,flow/hasel_dsc/eco1.tcl)
$(ECO1)/1_base_synth.odb: $(ECO1_BASE)/1_synth.v flow/hasel_dsc/eco1.tcl $(OPEN) $(PE_VIEWS)
	$(call eco1_stage,$<,$@,flow/hasel_dsc/eco1.tcl)

# classes of nets of equal function in the changed modules of both netlists
$(ECO1)/1_classes.txt: $(ECO1)/1_synth.v $(ECO1_BASE)/1_synth.v flow/hasel_dsc/eco1_compare.tcl $(PE_VIEWS)
	@mkdir -p $(ECO1)/logs
	REFERENCE=$(ECO1_BASE)/1_synth.v NETLIST=$(ECO1)/1_synth.v OUTPUT=$@ PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  yosys -q -l $(ECO1)/logs/1_classes.log -c flow/hasel_dsc/eco1_compare.tcl > /dev/null \
	  || { tail -30 $(ECO1)/logs/1_classes.log; exit 1; }

$(ECO1)/eco1.md5: STAMP_INPUTS = $(ECO1_BASE)/6_final.odb $(ECO1)/1_synth.odb $(ECO1)/1_base_synth.odb $(ECO1)/1_classes.txt $(OPEN) \
                                 flow/settings.tcl flow/scan.tcl flow/hasel_dsc/eco1.tcl constraints/hasel_dsc.func.sdc $(PE_VIEWS)
$(ECO1)/eco1.md5: $(ECO1_BASE)/6_final.odb $(ECO1)/1_synth.odb $(ECO1)/1_base_synth.odb $(ECO1)/1_classes.txt
$(ECO1)/7_eco1.odb: $(ECO1)/eco1.md5
	$(call eco1_stage,$(ECO1_BASE)/6_final.odb,$@,flow/hasel_dsc/eco1.tcl)

$(ECO1)/final.md5: STAMP_INPUTS = $(ECO1)/7_eco1.odb $(OPEN) flow/final.tcl
$(ECO1)/final.md5: $(ECO1)/7_eco1.odb
$(ECO1)/6_final.odb: $(ECO1)/final.md5
	$(call eco1_stage,$(ECO1)/7_eco1.odb,$@,flow/final.tcl)

$(ECO1)/reports/8_final_%_summary.txt: $(ECO1)/6_final.odb flow/final_report.tcl flow/report.tcl \
                                       constraints/hasel_dsc.func.sdc constraints/hasel_dsc.shift.sdc $(PE_VIEWS)
	$(ECO1_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE_IN=$< STAGE_OUT=$< \
	  $(OPENROAD) -no_init -threads 2 -exit flow/final_report.tcl > $(ECO1)/logs/8_report_$*.log 2>&1 \
	  || { tail -30 $(ECO1)/logs/8_report_$*.log; exit 1; }

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb $(PARTITION_VIEWS)/6_final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO1)/6_final.def $@ hasel_dsc \
	  --lefs $(KIT_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	         $(PARTITION_VIEWS)/port_engine.lef \
	  --gds $(KIT_GDS) $(PARTITION_VIEWS)/6_final.gds \
	  > $(ECO1)/logs/8_gds.log 2>&1 || { tail -30 $(ECO1)/logs/8_gds.log; exit 1; }
