include = ["signoff/ebla_dds.limits.toml", "signoff/ebla_dds.power.toml"]
design = "design.json"

[files]
synth = "build/ebla_dds/1_synth.v"
odb = "build/ebla_dds/9_final.odb"
gds = "build/ebla_dds/9_final.gds"

# The kit's extra rules take over an hour on this die. They are left out, as
# a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ebla_dds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebla_dds.sdc"]

# shift takes both resets straight from their pins through the scan_mode bypass
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_out_n"]
reason = "scan_mode bypasses both reset synchronizers, so the reset pins drive the flip-flops directly during shift, when both are held inactive"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_out_n"]
reason = "output reset pin, asserted asynchronously and released through u_out_reset_sync"

[[crossing]]
scheme = "other"
from = ["u_out_reset_sync.stage"]
to = ["u_fifo.g_entry*"]
reason = "the output reset clears the FIFO words, which only the clk_out side reads, and the core writes none until its flush flag of that reset has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
stages = 4
reason = "Gray write pointer of the output FIFO into the clk_out side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
stages = 4
reason = "Gray read pointer of the output FIFO into the clk_core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage"]
reason = "the core reset reaches the clk_out side as a flush flag on two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_reset_sync.stage"]
reason = "the output reset reaches the clk_core side as a flush flag on two stages"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, selected by the read pointer once the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_si*", "scan_so*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched by location after global placement, so the synthesized netlist has neither"
