# OpenROAD flow settings for ceq_top on IHP SG13G2

CEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CEQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CEQ_KIT_UPDATE := $(CEQ_ROOT)/build/kit

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ceq_top
export DESIGN_NICKNAME = ceq
N_LANES ?= 1
CEQ_RTL_DIR ?= $(CEQ_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(CEQ_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Register arrays keep their RTL names (see the script)
export SYNTH_CANONICALIZE_TCL = $(CEQ_ROOT)/flow/synth_canonicalize.tcl
export VERILOG_TOP_PARAMS = N_LANES $(N_LANES)
export SDC_FILE = $(CEQ_ROOT)/constraints/ceq_func.sdc

# The flow leaves scan_en free so that shift paths get hold repair
export CEQ_SCAN_ENABLE_FREE = 1

# Kit views
CEQ_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(CEQ_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(CEQ_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach m,$(CEQ_MACROS),$(CEQ_KIT)/sg13g2_sram/lef/$(m).lef)
export GDS_FILES = $(CEQ_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach m,$(CEQ_MACROS),$(CEQ_KIT)/sg13g2_sram/gds/$(m).gds)

# Corners
# Standard cells and layer RC come from the updated kit's run-time copy (make kit_update), the SRAMs from the kit.
# The flow's detailed placement step sources the platform's setRC.tcl again after loading, so the metrics of that
# one step are estimated with the old capacitance. Every later step loads the copy.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CEQ_KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(CEQ_MACROS),$(CEQ_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CEQ_KIT_UPDATE)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(CEQ_MACROS),$(CEQ_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CEQ_KIT_UPDATE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(CEQ_MACROS),$(CEQ_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(CEQ_KIT_UPDATE)/setRC.tcl

# Synthesis
# Flat with Booth multipliers. Any value of SYNTH_OPERATIONS_ARGS displaces the flow's Kogge-Stone carry map, and
# Yosys's own map then gives about 5,000 fewer cells, with the recurrence still 1.7 ns inside the period.
export SYNTH_HIERARCHICAL = 0
# -nofsm: after flattening, FSM extraction took the correlator's 2-bit response-RAM select (u_hdr_corr.tap_ram)
# for a state register and recoded it one-hot into three flops, which sign-off's rtl check cannot pair.
export SYNTH_ARGS = -booth -noabc -nofsm
export SYNTH_OPERATIONS_ARGS = -booth
# ABC's area script, which maps for delay, gives faster logic on this kit than the default one.
# Its buffers are stripped at the floorplan, so cell counts leave them out.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 11111

# Floorplan
# Fixed at the RTL freeze of release 1.1 by make outline: cells at the floorplan, with 5,870 scan flops and
# 7,268 tie cells and without ABC buffers, 843,907 um2, and the ten macros 3,147,756 um2 fill 56% of a
# 7,127,969 um2 core. A die of 1.25:1 with 17.5 um margins gives a core of 6,226 sites by 631 rows.
export DIE_AREA = 0 0 3023.48 2420.18
export CORE_AREA = 17.5 17.5 3005.98 2402.68
export MAKE_TRACKS = $(CEQ_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(CEQ_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CEQ_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CEQ_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(CEQ_ROOT)/flow/macro_keepout.tcl
export TAPCELL_TCL = $(CEQ_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(CEQ_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# The output registers are spread over the east end of the channel, level with the demapper pins, and held there
# through global placement (regions make the placer diverge with macros in the core)
export PRE_GLOBAL_PLACE_TCL = $(CEQ_ROOT)/flow/unit_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(CEQ_ROOT)/flow/unit_guides_release.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CEQ_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(CEQ_ROOT)/flow/pre_resize.tcl
export PRE_IO_PLACEMENT_TCL = $(CEQ_ROOT)/flow/pins.tcl
export POST_DETAIL_PLACE_TCL = $(CEQ_ROOT)/flow/place_checks.tcl
export PLACE_PINS_ARGS = -min_distance 2
# Sign-off's extraction read up to 45% more load than the flow on the long nets out of the read registers.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export CEQ_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CEQ_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(CEQ_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# The fix stage times hold with the flow's one SPEF and all corners in one session, while sign-off extracts each
# corner with its own RC and takes each corner's port budgets from a register at that corner's mean. With the gated
# tree of release 1.2, scan paths between gated branches met hold by 0.031 ns there and missed it by 0.040 ns at
# sign-off's fast corner, and at a margin of 0.12 ns a DFT input behind its gate still missed by 0.014 ns. A margin
# of 0.25 ns cleared it but took 10.2% of the standard-cell area in hold buffers, over the 10% limit, so the fix
# stage repairs to 0.16 ns.
export FIX_HOLD_MARGIN = 0.16

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CEQ_ROOT)/flow/sram_antennas.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
