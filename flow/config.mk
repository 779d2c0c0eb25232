# ------------------------------------------------------------------------
# config.mk  ORFS settings of the erne_pbr block
# ------------------------------------------------------------------------

ERNE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
ERNE_FLOW := $(ERNE_ROOT)/flow

# ------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------

export PLATFORM               = asap7
export DESIGN_NAME            = erne_pbr
export DESIGN_NICKNAME        = erne_pbr

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT

export FAKERAM_LEF            = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export FAKERAM_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export PLL_VIEWS              = $(ERNE_ROOT)/views

export ADDITIONAL_LEFS        = $(FAKERAM_LEF) $(PLL_VIEWS)/pm_pll.lef
export ADDITIONAL_LIBS        = $(FAKERAM_LIB) $(PLL_VIEWS)/pm_pll_ss.lib
export GDS_ALLOW_EMPTY        = (fakeram.*|pm_pll)

# ------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------

# The SRAM has only a typical view, so it stands in both corners and the
# constraints derate it by 10%.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(PLL_VIEWS)/pm_pll_ss.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(PLL_VIEWS)/pm_pll_ff.lib
export CORNER                 = WC

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

ERNE_RTL                     := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(ERNE_ROOT)/design.json'))['files']))")
export VERILOG_FILES          = $(addprefix $(ERNE_ROOT)/,$(ERNE_RTL))
export SDC_FILE               = $(ERNE_ROOT)/constraints/erne_pbr_func.sdc
export ERNE_SDC_FILE          = $(ERNE_ROOT)/constraints/erne_pbr_func.sdc
export ERNE_SHIFT_SDC_FILE    = $(ERNE_ROOT)/constraints/erne_pbr_shift.sdc

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# The constraints find registers by their flattened names.
export SYNTH_HIERARCHICAL     = 0

# ------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ------------------------------------------------------------------------

# The floorplan script sizes the die and core from the netlist before ORFS
# initializes the floorplan, so no utilization is given here.
export PRE_FLOORPLAN_TCL      = $(ERNE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(ERNE_FLOW)/scan_replace.tcl

# Setup repair without wires loops for minutes on the pass engine's paths,
# so the floorplan only strips the mapper's buffers. Timing-driven placement
# and the repairs after it do the sizing.
export REMOVE_ABC_BUFFERS     = 1

export MACRO_PLACEMENT_TCL    = $(ERNE_FLOW)/macro_placement.tcl
export PDN_TCL                = $(ERNE_FLOW)/pdn.tcl

export MAX_ROUTING_LAYER      = M7

# ------------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(ERNE_FLOW)/pins.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7

export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(ERNE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(ERNE_FLOW)/post_detail_place.tcl
export ERNE_SCAN_REPORT       = $(REPORTS_DIR)/scan_chains.rpt

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 15
export ERNE_REPAIR_ITERATIONS = 1000
export PRE_CTS_TCL            = $(ERNE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ERNE_FLOW)/post_cts.tcl
export ERNE_FLOW_DIR          = $(ERNE_FLOW)
export SKIP_REPORT_METRICS    = 1

# The tree and the SRAM clock pins get cells that meet the clock slew at the
# slow corner and keep the drop under them below 2%. Built with BUFx24, the
# drop peaked at 2.50% under an SRAM's clock buffer and at 2.18% under a
# tree buffer (run 07).
export ERNE_TREE_BUFFER       = BUFx16f_ASAP7_75t_L
export ERNE_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_BUF_LIST           = $(ERNE_TREE_BUFFER)

# The tree's hook stitches the chains again along the clock tree, and
# buffers the hops longer than this
export ERNE_SCAN_HOP_UM       = 25
export ERNE_SCAN_HOP_BUFFER   = BUFx2_ASAP7_75t_R
export ERNE_SCAN_CTS_REPORT   = $(REPORTS_DIR)/scan_chains_cts.rpt

# ------------------------------------------------------------------------
# Routing and final report
# ------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(ERNE_FLOW)/pre_global_route.tcl
export ERNE_GRT_SLEW_MARGIN   = 20
export PRE_FINAL_REPORT_TCL   = $(ERNE_FLOW)/pre_final_report.tcl

# The ECO on the routed database repairs setup and hold to these margins
# in ps on every run. The routed base's slack moves by a few ps with the
# order of objects that the tree stage leaves (runs 12 to 14), and the
# changed nets' new wires move it by a few more.
export ERNE_ECO_SETUP_MARGIN  = 10
export ERNE_ECO_HOLD_MARGIN   = 5

# ------------------------------------------------------------------------
# Hook dependencies
# ------------------------------------------------------------------------

# ORFS tracks the RTL and the views but not the hooks or the file list, so
# each stage is also rebuilt when a script that it sources changes. The
# list is kept in a file that is rewritten only when it changes.
ifneq ($(WORK_HOME),)
ERNE_RESULTS    = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
ERNE_FILE_LIST  = $(ERNE_RESULTS)/rtl_files.txt
ERNE_LIST_STATE := $(shell mkdir -p $(ERNE_RESULTS) && echo "$(VERILOG_FILES)" | cmp -s - $(ERNE_FILE_LIST) || echo "$(VERILOG_FILES)" > $(ERNE_FILE_LIST))

$(ERNE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(ERNE_FILE_LIST) $(ERNE_FLOW)/config.mk
$(ERNE_RESULTS)/2_1_floorplan.odb: $(ERNE_FLOW)/floorplan.tcl $(ERNE_FLOW)/scan_replace.tcl $(ERNE_SDC_FILE)
$(ERNE_RESULTS)/3_2_place_iop.odb: $(ERNE_FLOW)/pins.tcl
$(ERNE_RESULTS)/3_3_place_gp.odb: $(ERNE_FLOW)/scan_stitch.tcl
$(ERNE_RESULTS)/3_5_place_dp.odb: $(ERNE_FLOW)/post_detail_place.tcl
$(ERNE_RESULTS)/4_1_cts.odb: $(ERNE_FLOW)/pre_cts.tcl $(ERNE_FLOW)/post_cts.tcl $(ERNE_FLOW)/scan_reorder.tcl $(ERNE_SDC_FILE) $(ERNE_SHIFT_SDC_FILE)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/6_report.log: $(ERNE_FLOW)/pre_final_report.tcl
endif
