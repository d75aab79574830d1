export TOP = cic_chip
export THREADS = 8

# kit views
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
            $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                   $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                   $(SRAM_LEFS)

# the first library sets the units, so the standard cells come first and the macros last
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# hold is judged at the fast corner
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# constraints, one file a mode; func is the one that synthesis and repair work to
export SDC_DIR = constraints
export MODES = func bist scan_shift scan_capture
export TIMING_CORNERS = slow fast
export SDC_HELPER_DIR = /opt/signoff

# synthesis
export SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                        sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp

# floorplan
export CORE_UTILIZATION = 0.56
# CORE_SIDE fixes the outline at RTL freeze; empty sizes the core from the netlist
export CORE_SIDE = 2029.86
export CORE_MARGIN = 360
export IO_OFFSET = 140
export IO_LENGTH = 180
export IO_SITE_WIDTH = 1
export IO_CORNER = sg13g2_Corner
export IO_FILLERS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export IO_BONDPAD = bondpad_70x70
export PAD_LIST = flow/pad_list.tsv
export PLACE_SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export MACRO_HALO = 10
export HITBUF_CHANNEL = 130
export HITBUF_PAIR_GAP = 20
export OUTBUF_CHANNEL = 100
export MERGER_CHANNEL = 130

# scan
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PAD = u_pad_scan_en_i
export SCAN_EXCLUDED_CLOCKS = tck
export SCAN_CHAINS = 8

# power grid
export CORE_RING_WIDTH = 10
export CORE_RING_SPACING = 2
export CORE_RING_OFFSET = 4
export STRIPE_WIDTH = 2.2
export STRIPE_PITCH = 75.6
export STRIPE_OFFSET = 13.6
export RAIL_WIDTH = 0.44
export MACRO_STRAP_WIDTH = 2.2
export MACRO_STRAP_PITCH = 20
export MACRO_STRAP_OFFSET = 5
# Each pad strap is sized for the whole rail at 1.25 times the heaviest workload
# (about 100 mW at 1.2 V), so that one pad alone can feed the core. TopMetal
# wider than 30 um needs slits, and the kit asks 5 um between TopMetal2 lines
# wider than 5 um, which the straps keep on both top metals.
export PAD_STRAP_CURRENT = 104
export PAD_STRAP_WIDTH = 30
export PAD_STRAP_SPACING = 5

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1
# repair at placement may add up to six points to the 56% of the floorplan
export PLACE_UTILIZATION_MAX = 0.62
# ideal clocks at placement, so setup is repaired without margin
export PLACE_SETUP_MARGIN = 0
export DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# clock tree and timing repair
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.15
# Sign-off reads the slow corner with 12% more wire capacitance and the fast one
# with 12% less than the extraction rules that the flow uses, so repairs keep a margin.
export SETUP_MARGIN = 0.15
export HOLD_MARGIN = 0.1
export LIMIT_MARGIN = 15

# routing
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# setup session after routing: capacitance unit of sign-off's slow corner, the
# slack it aims for (sign-off read 0.15 ns less than the flow at the collars'
# clock gates) and the least output slew of a driver that it upsizes
export ROUTE_SETUP_C_UNIT = 1.12 PF
export ROUTE_SETUP_MARGIN = 0.25
export ROUTE_SETUP_SLEW = 0.3
# the falling-edge port registers of the core clock are brought within this of
# the rising ones' mean arrival by clock buffers of this cell
export ROUTE_PORT_CLOCK_GAP = 0.05
export ROUTE_PORT_CLOCK_BUFFER = sg13g2_buf_2
# the forwarded clocks whose high phase is brought within this of half their
# period by delay cells, the first cell inserted and the smaller ones it may
# give way to
export ROUTE_DUTY_PORTS = fe_clk_o
export ROUTE_DUTY_TOLERANCE = 0.15
export ROUTE_DUTY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1

# final views
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                  $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                  $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_.*
export KLAYOUT_PATH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# extraction rules of the fill-aware extraction, those that sign-off reads
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export SEAL_RING_SCRIPT = $(KLAYOUT_PATH)/tech/scripts/sealring.py
export MACRO_CLOCK_LEAD = 0.6
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_CLOCK_BUFFER_DELAY = 0.15
export CLOCK_TAP_TOLERANCE = 0.1
