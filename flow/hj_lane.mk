# Settings of the hardened lane

DESIGN = hj_lane
DESIGN_JSON ?= designs/hj_lane.json
SDC_FUNC = constraints/hj_lane.func.sdc
SDC_SHIFT = constraints/hj_lane.shift.sdc

# synthesis
# The first threshold voltage gives the flops. SLVT is held to 35% of cells, measured after mapping.
VT_LIST = L R SL
MACRO_MASTERS = fakeram_256x64
SYNTH_DELAY_PS = 938
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan
# Utilization counts cells with taps plus SRAMs over the core, on the placed lane after scan and
# repair. Scan adds the difference of SDFH over DFFHQN exactly, and repair and taps an allowance.
UTILIZATION = 0.54
ASPECT = 2.0
REPAIR_ALLOWANCE = 0.12
CORE_MARGIN = 1.08
# The outline was fixed from the first synthesis of the lane: 2,648 um2 of cells, 314 um2 more for
# scan, 12% for repair and 3,511 um2 of SRAM need 12,647 um2 of core at 54%. Left empty, the
# floorplan computes it again from the netlist.
OUTLINE = 163.080 81.540
PORT_LAYERS = M3 M5
PORT_GROUPS = tup_valid tup_op* tup_slot* tup_key* tup_row* tup_credit* \
              res_valid res_kind* res_key* res_build_row* res_probe_row* res_credit \
              ring_in_data* ring_in_frame ring_out_data* ring_out_frame \
              clk rst_n ring_clk ring_rst_n \
              scan_en scan_in* scan_out*

# SRAM row from west to east, each with its orientation and the logic gap east of it
MACRO_ROW = *cold*0* MY 14.0 \
            *cold*1* R0 SPREAD \
            *cold*2* MY 14.0 \
            *cold*3* R0 12.0 \
            *hot* R0 0
MACRO_HALO = 1.0
TAP_DISTANCE = 25

# power grid
PDN_PIN_LAYER = M6
PDN_M5_PITCH = 5.4
PDN_M6_PITCH = 5.4

# scan
SCAN_CHAINS = 4
SCAN_MAX_LENGTH = 1500
SYNC_FIRST_STAGE = *stage1*

# placement
PLACE_DENSITY = 0.62
THREADS = 4
