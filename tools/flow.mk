# Tool paths and shared flow rules

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS := $(PROJECT_ROOT)/tools

# Tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Kit views
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_LIB_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Cells that synthesis leaves out: scan twins come in the flow, and the rest are physical or
# kit-barred cells. sg13g2_slgcp_1 stays usable because the RTL instantiates it.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Synthesis with gatesyn
# $(call gatesyn_run,TOP,SOURCES,SDC,OUT_DIR,PARAMETERS,RESET)
gatesyn_run = mkdir -p $(4) && \
    SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_PARAMS='$(5)' SYNTH_RESET='$(6)' \
    SYNTH_LIB='$(KIT_LIB_slow)' SYNTH_TECH_LEF='$(KIT_TECH_LEF)' SYNTH_CELL_LEF='$(KIT_CELL_LEF)' \
    SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(NUM_CORES) \
    $(GATESYN) --run-record $(4)/run-record.json $(TOOLS)/synth.tcl > $(4)/synth.log 2>&1 \
    || { tail -30 $(4)/synth.log; echo "synthesis of $(1) failed, see $(4)/synth.log"; exit 1; }

# OpenROAD-flow-scripts with laypnr
# $(call orfs,CONFIG,WORK_HOME,TARGETS)
# gatesyn's netlist stands in for the flow's own synthesis. The flow is told that its
# synthesis outputs are up to date (-o), so each call starts where the results stop.
orfs_results = $(2)/results/ihp-sg13g2/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(ORFS_EXTRA) \
    -o $(call orfs_results,$(notdir $(patsubst %/,%,$(dir $(1)))),$(2))/1_2_yosys.v \
    -o $(call orfs_results,$(notdir $(patsubst %/,%,$(dir $(1)))),$(2))/1_2_yosys.sdc $(3)

# A laypnr session on a saved stage
# $(call laypnr_run,SCRIPT,LOG,VARIABLES)
laypnr_run = env $(3) PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(KIT_DIR) \
    $(LAYPNR) -exit -no_splash $(1) > $(2) 2>&1 \
    || { tail -30 $(2); echo "laypnr $(notdir $(1)) failed, see $(2)"; exit 1; }

# Equivalence of a netlist with the RTL
# $(call eqcheck_run,WORK_DIR,TOP,NETLIST,STAGES,SCAN,PARAMETERS,SOURCES,CONSTANTS)
# STAGES is gatesyn's stage folder (hints only), SCAN is 1 for a netlist with stitched chains,
# PARAMETERS are top parameters as NAME=VALUE, CONSTANTS held inputs as "name: value, ..".
eqcheck_run = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) LIB='$(KIT_LIB_slow)' \
    EQ_STAGES='$(4)' EQ_SCAN=$(5) EQ_PARAMS='$(6)' EQ_CONSTANTS='$(8)' EQ_THREADS=$(NUM_CORES) \
    sh $(TOOLS)/eqcheck_job.sh $(1) $(2) $(3) $(7)

# Extraction of a routed DEF in OpenROAD with the kit's rules, as the sign-off extracts
# laypnr's extraction read a fifth of the sign-off's wire resistance on the same layouts, and
# the final timing of each stage reads this one instead.
# $(call rcx_run,DEF,LEFS,SPEF,LOG)
rcx_run = env RCX_DEF=$(1) RCX_LEFS='$(strip $(2))' RCX_RULES=$(KIT_DIR)/IHP_rcx_patterns.rules RCX_SPEF=$(3) \
    $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/scripts/extract_rcx.tcl > $(4) 2>&1 \
    || { tail -20 $(4); echo "extraction of $(1) failed, see $(4)"; exit 1; }
