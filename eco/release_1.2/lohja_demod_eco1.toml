# Lohja-DEMOD release 1.2 sign-off configuration

include = "signoff/lohja_demod.limits.toml"
design = "eco/lohja_demod_eco1.json"
patience = 4

# The equivalence check compares the ECO's netlist with the patched copy, synthesized with
# release 1.1's settings.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/clearing_snapshot.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the kit's LEF that carry gate areas on the inputs,
# so that antenna repair protects the nets into the macros (flow/macro_views.py).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# No cell meets the views' 0.04 ns transition on address and mask pins at ss. The SDC holds
# them to 0.75 ns, which the macros' input tables still cover.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "SRAM address and mask pins: the views' 0.04 ns limit is below every cell's slew at ss"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are replaced and stitched by the flow after synthesis"

# Synthesis maps the reliability target's delay line (eight 8-bit entries) as a memory and
# packs it into two 32-bit words, so its bits take the words' names in the netlist.
[[retimed]]
registers = ["u_equalizer.target"]
reason = "synthesis recodes the eight-entry delay line of the reliability target as two packed words"

# In shift every port is driven and strobed by the tester on test_clk. The specification gives no
# budget there, so the tester's is used: a fifth of the 50 ns period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.write_pointer", "g_lane[*].u_frontend.read_pointer",
        "u_core_registers.config_acknowledge", "u_core_registers.snapshot_acknowledge",
        "u_ring_node.config_request", "u_ring_node.snapshot_request", "u_core_registers.core_ready"]
reason = "Gray pointers of the lane buffers, and the levels of the two four-phase handshakes and of core-ready"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_capture.buffer_data"]
to = ["g_lane[*].u_frontend.word"]
reason = "elastic buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_bank"]
reason = "staging bank, frozen from the request until the acknowledge has dropped"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_clear"]
to = ["u_core_registers.clear_held"]
reason = "clear flag, written with the snapshot request and held until the acknowledge has dropped; the core loads it only while the synchronized request is low, within 6.0 ns of its launch"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.snapshot_bank"]
to = ["u_ring_node.data_hold"]
reason = "status snapshot, frozen from the request until the acknowledge has dropped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through its own synchronizer in every domain it clears"

# The ECO against release 1.1's final layout. The patch's two registers hang on existing leaves
# of the tree, and the released cells that only fed the replaced cones are swept. The fill, which
# the ECO takes out and places again, is not compared.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_node/snapshot_clear*", "u_core_registers/clear_held*", "u_ring_node._1177_",
         "u_ring_node._1178_", "u_ring_node._1179_", "u_ring_node._1180_", "u_ring_node._1181_",
         "u_ring_node._1182_", "u_ring_node._1183_", "u_ring_node._1184_", "u_ring_node._1185_",
         "u_ring_node._1186_", "u_ring_node._1187_", "u_ring_node._1188_", "u_ring_node._1189_",
         "u_ring_node._1190_", "u_ring_node._1191_", "u_ring_node._1192_", "u_ring_node._1193_",
         "u_ring_node._1194_", "u_ring_node._1195_", "u_ring_node._1196_", "u_ring_node._1197_",
         "u_ring_node._1198_", "u_ring_node._1199_", "u_ring_node._1200_", "u_ring_node._1201_",
         "u_ring_node._1202_", "u_ring_node._1203_", "u_ring_node._1204_", "u_ring_node._1205_",
         "u_ring_node._1206_", "u_ring_node._1207_", "u_ring_node._1208_", "u_ring_node._1209_",
         "u_ring_node._1210_", "u_ring_node._1211_", "u_ring_node._1212_", "u_ring_node._1213_",
         "u_ring_node._1214_", "u_ring_node._1215_", "u_ring_node._1216_", "u_ring_node._1217_",
         "u_ring_node._1218_", "u_ring_node._1219_", "u_ring_node._1220_", "u_ring_node._1221_",
         "u_ring_node._1222_", "u_ring_node._1223_", "u_ring_node._1224_", "u_ring_node._1225_",
         "u_ring_node._1226_", "u_ring_node._1227_", "u_ring_node._1228_", "u_ring_node._1229_",
         "u_ring_node._1230_", "u_ring_node._1231_", "u_ring_node._1232_", "u_ring_node._1233_",
         "u_ring_node._1234_", "u_ring_node._1235_", "u_ring_node._1236_", "u_ring_node._1237_",
         "u_ring_node._1238_", "u_ring_node._1239_", "u_ring_node._1240_", "u_ring_node._1241_",
         "u_ring_node._1242_", "u_ring_node._1243_", "u_ring_node._1244_", "u_ring_node._1245_",
         "u_ring_node._1246_", "u_ring_node._1247_", "u_ring_node._1248_", "u_ring_node._1250_",
         "u_ring_node._1251_", "u_ring_node._1252_", "u_ring_node._1253_", "u_ring_node._1254_",
         "u_ring_node._1255_", "u_ring_node._1285_", "u_ring_node._1286_"]
reason = "the two new registers join existing clock leaves; the 80 released cells that fed only the replaced cones of the ring node are swept by the edit (runs, record 39)"

# Goals of the edit. The edit step adds 390 logic cells, two of them registers, and sweeps 80
# released ones (runs, record 39). The allowance covers the repair rounds' buffers and the
# antenna diodes, a fifth of the edit, and the nets routed again are the edit's 1,025 with the
# same share.
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1250
