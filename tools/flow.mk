# ----------------------------------------------------------------------------
# flow.mk  Tool commands, options and kit views of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Machine
# ----------------------------------------------------------------------------
# A fixed thread count keeps runs repeatable on a shared machine.
FLOW_THREADS    := 8
PYTHON          := python3

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS          := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LEFS      := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBERTY   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Views of one corner, $(1) the threshold and $(2) the corner
corner_views     = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# Slow corner, 0.63 V and 100 C, and fast corner, 0.77 V and 0 C, in LVT, RVT
# and SLVT. The macros have one typical view, which both corners take.
SLOW_LIBERTY    := $(foreach vt,LVT RVT SLVT,$(call corner_views,$(vt),SS))
FAST_LIBERTY    := $(foreach vt,LVT RVT SLVT,$(call corner_views,$(vt),FF))
TYPICAL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(call corner_views,$(vt),TT))

# Cell layouts and the layer map for the GDS
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------
SYNTH_CMD       := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
# Weak cells with poor pin access, flops without a scan twin, and the scan
# flops themselves, which come in by the swap after the floorplan.
SYNTH_DONT_USE  := *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* \
                   DFFLQN*_ASAP7_75t_* DFFASRHQNx1_* SDF*

# ----------------------------------------------------------------------------
# Place and route: laypnr
# ----------------------------------------------------------------------------
PNR_CMD         := laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS)
# Procs for what the stages ask beyond OpenROAD's commands
LAYOUT_HOOKS    := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Pictures: openroad, which cannot read laypnr's databases but reads DEF
# ----------------------------------------------------------------------------
PICTURE_CMD     := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# ----------------------------------------------------------------------------
# Extraction: openroad, from the final DEF
# ----------------------------------------------------------------------------
# laypnr's extraction ignores the via resistance set on the cut layers, and
# its SPEF read 0.7 ps less clock insertion than sign-off's.
EXTRACT_CMD     := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Hand-off SDC: openroad, the timer that sign-off runs
# ----------------------------------------------------------------------------
# The reference pins are chosen from openroad's clock arrivals. laypnr's
# arrivals put the mean at other registers than sign-off's.
VIEW_SDC_CMD    := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# GDS merge: KLayout's Python module, in the Python that carries it
# ----------------------------------------------------------------------------
GDS_PYTHON      := $(PYTHON_EXE)

# ----------------------------------------------------------------------------
# Simulation: poppy
# ----------------------------------------------------------------------------
SIM_CMD         := poppy sim
SIM_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# ----------------------------------------------------------------------------
# Equivalence: gatesyn writes the reference, eqcheck proves the netlist
# ----------------------------------------------------------------------------
EQ_REF_CMD      := gatesyn ref
EQ_CMD          := eqcheck
EQ_JOB_TEMPLATE := tools/eqcheck.yaml.in
EQ_WALL_S       := 1200

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CMD     := signoff
