# Lohja-DEMOD synthesis settings

export DESIGN_NAME = lohja_demod
export DESIGN_NICKNAME = lohja_demod
export PLATFORM = sky130hd

# sources
export SYNTH_HDL_FRONTEND = slang
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/func.sdc

# outputs
export WORK_HOME = build/flow/orfs
export NUM_CORES = 4

# SRAM macros, from the run-time copies that flow/macro_views.py writes
MACRO_VIEWS = build/flow/views
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Map against the slow corner, where the block is signed off, so that ABC's delay target
# means the same as the SDC. The platform assigns LIB_FILES after this file, hence override.
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
override export LIB_FILES = $(SLOW_LIB) $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Keep every module, so that units keep their instance names for fences and exceptions and
# flat optimization can't merge equal registers across the three lanes.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map for delay. abc_area.script is the one that maps for delay on this platform, and the
# stock full-adder map and synth's own ABC pass give slower carry chains.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The equalizer's tone table (256 x 22) and the twiddle tables are constant case tables that
# Yosys infers as ROMs and maps to gates. The stock limit of 4096 bits is meant for RAMs.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1.6
# The outline was fixed at RTL freeze from the sizing at CORE_UTILIZATION and CORE_ASPECT_RATIO,
# and later RTL changes keep it.
export CORE_SITES = 7219
export CORE_ROWS = 763
export KEEPOUT_FRACTION = 0.2
export MACRO_SPACING = 60
export MACRO_HALO = 5
export ROW_MIN_WIDTH = 30
export FENCE_WIDTH = 150
export FENCE_DENSITY = 0.5
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# power grid
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 27.14
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2

# placement
export PLACE_DENSITY = 0.35

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export GRT_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
export GRT_CONGESTION_ITERATIONS = 15
# The route after the repair has more iterations, since it must end with no tile over capacity.
export GRT_REPAIR_ITERATIONS = 50

# Repair margins on the global route. From global route to extraction, setup at ss lost up
# to 0.32 ns in record 18.
export ROUTE_SETUP_MARGIN = 0.3
export ROUTE_HOLD_MARGIN = 0.05

# downsizing
# Slack floors for the downsized sizes on the global route's guides, equal to the repair margins
# of the global route stage, which cover the difference to the routed wires. On release 1.1's
# layout, sizes chosen to 50 ps on the extracted wires lost 154 ps when every net was routed
# again (record 43), so the sizes are now chosen ahead of the detailed route and the ECO rounds
# mend what the routed wires show.
export DOWNSIZE_SETUP_MARGIN = 0.3
export DOWNSIZE_HOLD_MARGIN = 0.05
# A cell is tried one size down only where its worst path has this much slack over the setup
# floor, so that few of the steps taken together in a pass need undoing.
export DOWNSIZE_HEADROOM = 0.3
