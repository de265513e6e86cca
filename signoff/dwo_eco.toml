# Release 1.2: release 1.1's frozen RTL with the functional ECO of eco/, the
# locked bench, the patched copy's synthesized netlist and the ECO's routed
# database
include = "signoff/dwo.limits.toml"
name = "dwo-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/work/flow/synth/dwo.v"
def = "build/flow/results/sky130hd/dwo/eco/6_final.def"
gds = "build/flow/results/sky130hd/dwo/eco/6_final.gds"

# the ECO changes nothing of 1.1's layout but its own cells and the nets
# that they touch
[frozen]
start = "build/flow/results/sky130hd/dwo/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "*ends_running$_DFF_PP0_", "u_apb_regs.*_ends_sync.*",
    "_067471_", "_067472_", "_067740_", "_067741_", "_067754_", "_067756_", "_067757_", "_067761_",
    "_067763_", "_067764_", "_067765_", "_067766_", "_067768_", "_067769_", "_067770_", "_067771_",
    "_067772_", "_067784_", "_067791_", "_067798_", "_067803_", "_067804_", "_067813_", "_067820_",
    "_067828_", "_067833_", "_067834_", "_067835_", "_075726_", "_075727_", "_075728_", "_075730_",
    "_075731_", "_075732_", "_078899_", "_078900_", "_078901_", "_078902_", "_078903_", "_078904_",
    "_078906_", "_078907_", "_078908_", "_078909_", "_078910_", "_078911_", "_078912_", "_078914_",
    "_078916_", "_078917_", "_083551_", "_083552_", "_083553_", "_083558_", "_083559_", "_083560_",
    "_083593_", "_083594_", "_083595_", "_083596_", "_083597_", "_083598_", "_083599_", "_083600_",
    "_083601_", "_083602_", "_083603_", "_083604_", "_083605_", "_083606_", "_083607_", "_083608_",
    "_083609_", "_083610_", "_083611_", "_083612_", "_083613_", "_083614_", "_083615_", "_083616_",
    "_083617_", "_083618_", "_083619_", "_083620_", "_083621_", "_083622_", "_083624_", "_101581_",
    "_101582_", "_101586_", "_101587_", "load_slew19999", "load_slew20000", "rebuffer10484",
    "rebuffer10485", "rebuffer10736", "rebuffer10737", "rebuffer10759", "rebuffer10813",
    "rebuffer10819", "rebuffer10820", "rebuffer10821", "rebuffer10823", "rebuffer10824",
    "rebuffer11072", "rebuffer11073", "rebuffer11139", "rebuffer11346", "rebuffer11404",
    "rebuffer11477", "rebuffer11699", "rebuffer11700", "rebuffer11965", "rebuffer19217",
    "rebuffer19220", "rebuffer19296", "rebuffer19297", "rebuffer7910", "rebuffer7911",
    "rebuffer8787", "remap21435", "remap21436", "remap21447", "remap21448", "remap21606",
    "remap21607"
]
reason = "The twelve flops that the ECO adds hang on leaves of their domain's clock tree, which is otherwise kept. The other names are the 126 gates of the old read cones of STATUS and ID bits that the ECO leaves without a load and removes, as flow/eco.tcl lists them in its report eco_removed.txt."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow's copy of the LEF, with an antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after the floorplan; the RTL declares the ports and ties scan_out low"

# scan ports get 40% of the period of the chain's clock in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The functional ports keep their budgets in ns in shift mode, since the same
# outside devices drive and sample them while the tester shifts.
[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 6.35]
output_ns = [0.0, 6.35]

[[timing.port]]
name = "obuf_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 12.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# in shift the tester drives the resets like scan data, past the synchronizers
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*.sram.macro/addr0", "*.sram.macro/addr1", "*.sram.macro/wmask0"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, the largest slew of its tables, which no cell meets here. Release 1.2's layout holds them to the SDC's design-wide 0.75 ns, and above 0.04 ns their setup and hold come from the edge of the tables."

# feed at both ends of every met5 strap
[power]
sources.VDD = [
    ["met5", 5.0, 38.08], ["met5", 3115.0, 38.08],
    ["met5", 5.0, 65.28], ["met5", 3115.0, 65.28],
    ["met5", 5.0, 92.48], ["met5", 3115.0, 92.48],
    ["met5", 5.0, 119.68], ["met5", 3115.0, 119.68],
    ["met5", 5.0, 146.88], ["met5", 3115.0, 146.88],
    ["met5", 5.0, 174.08], ["met5", 3115.0, 174.08],
    ["met5", 5.0, 201.28], ["met5", 3115.0, 201.28],
    ["met5", 5.0, 228.48], ["met5", 3115.0, 228.48],
    ["met5", 5.0, 255.68], ["met5", 3115.0, 255.68],
    ["met5", 5.0, 282.88], ["met5", 3115.0, 282.88],
    ["met5", 5.0, 310.08], ["met5", 3115.0, 310.08],
    ["met5", 5.0, 337.28], ["met5", 3115.0, 337.28],
    ["met5", 5.0, 364.48], ["met5", 3115.0, 364.48],
    ["met5", 5.0, 391.68], ["met5", 3115.0, 391.68],
    ["met5", 5.0, 418.88], ["met5", 3115.0, 418.88],
    ["met5", 5.0, 446.08], ["met5", 3115.0, 446.08],
    ["met5", 5.0, 473.28], ["met5", 3115.0, 473.28],
    ["met5", 5.0, 500.48], ["met5", 3115.0, 500.48],
    ["met5", 5.0, 527.68], ["met5", 3115.0, 527.68],
    ["met5", 5.0, 554.88], ["met5", 3115.0, 554.88],
    ["met5", 5.0, 582.08], ["met5", 3115.0, 582.08],
    ["met5", 5.0, 609.28], ["met5", 3115.0, 609.28],
    ["met5", 5.0, 636.48], ["met5", 3115.0, 636.48],
    ["met5", 5.0, 663.68], ["met5", 3115.0, 663.68],
    ["met5", 5.0, 690.88], ["met5", 3115.0, 690.88],
    ["met5", 5.0, 718.08], ["met5", 3115.0, 718.08],
    ["met5", 5.0, 745.28], ["met5", 3115.0, 745.28],
    ["met5", 5.0, 772.48], ["met5", 3115.0, 772.48],
    ["met5", 5.0, 799.68], ["met5", 3115.0, 799.68],
    ["met5", 5.0, 826.88], ["met5", 3115.0, 826.88],
    ["met5", 5.0, 854.08], ["met5", 3115.0, 854.08],
    ["met5", 5.0, 881.28], ["met5", 3115.0, 881.28],
    ["met5", 5.0, 908.48], ["met5", 3115.0, 908.48],
    ["met5", 5.0, 935.68], ["met5", 3115.0, 935.68],
    ["met5", 5.0, 962.88], ["met5", 3115.0, 962.88],
    ["met5", 5.0, 990.08], ["met5", 3115.0, 990.08],
    ["met5", 5.0, 1017.28], ["met5", 3115.0, 1017.28],
    ["met5", 5.0, 1044.48], ["met5", 3115.0, 1044.48],
    ["met5", 5.0, 1071.68], ["met5", 3115.0, 1071.68],
    ["met5", 5.0, 1098.88], ["met5", 3115.0, 1098.88],
    ["met5", 5.0, 1126.08], ["met5", 3115.0, 1126.08],
    ["met5", 5.0, 1153.28], ["met5", 3115.0, 1153.28],
    ["met5", 5.0, 1180.48], ["met5", 3115.0, 1180.48],
    ["met5", 5.0, 1207.68], ["met5", 3115.0, 1207.68],
    ["met5", 5.0, 1234.88], ["met5", 3115.0, 1234.88],
    ["met5", 5.0, 1262.08], ["met5", 3115.0, 1262.08],
    ["met5", 5.0, 1289.28], ["met5", 3115.0, 1289.28],
    ["met5", 5.0, 1316.48], ["met5", 3115.0, 1316.48],
    ["met5", 5.0, 1343.68], ["met5", 3115.0, 1343.68],
    ["met5", 5.0, 1370.88], ["met5", 3115.0, 1370.88],
    ["met5", 5.0, 1398.08], ["met5", 3115.0, 1398.08],
    ["met5", 5.0, 1425.28], ["met5", 3115.0, 1425.28],
    ["met5", 5.0, 1452.48], ["met5", 3115.0, 1452.48],
    ["met5", 5.0, 1479.68], ["met5", 3115.0, 1479.68],
    ["met5", 5.0, 1506.88], ["met5", 3115.0, 1506.88],
    ["met5", 5.0, 1534.08], ["met5", 3115.0, 1534.08],
    ["met5", 5.0, 1561.28], ["met5", 3115.0, 1561.28],
    ["met5", 5.0, 1588.48], ["met5", 3115.0, 1588.48],
    ["met5", 5.0, 1615.68], ["met5", 3115.0, 1615.68],
    ["met5", 5.0, 1642.88], ["met5", 3115.0, 1642.88],
    ["met5", 5.0, 1670.08], ["met5", 3115.0, 1670.08],
    ["met5", 5.0, 1697.28], ["met5", 3115.0, 1697.28],
    ["met5", 5.0, 1724.48], ["met5", 3115.0, 1724.48],
    ["met5", 5.0, 1751.68], ["met5", 3115.0, 1751.68],
    ["met5", 5.0, 1778.88], ["met5", 3115.0, 1778.88],
    ["met5", 5.0, 1806.08], ["met5", 3115.0, 1806.08],
    ["met5", 5.0, 1833.28], ["met5", 3115.0, 1833.28],
    ["met5", 5.0, 1860.48], ["met5", 3115.0, 1860.48],
    ["met5", 5.0, 1887.68], ["met5", 3115.0, 1887.68],
    ["met5", 5.0, 1914.88], ["met5", 3115.0, 1914.88],
    ["met5", 5.0, 1942.08], ["met5", 3115.0, 1942.08],
    ["met5", 5.0, 1969.28], ["met5", 3115.0, 1969.28],
    ["met5", 5.0, 1996.48], ["met5", 3115.0, 1996.48],
    ["met5", 5.0, 2023.68], ["met5", 3115.0, 2023.68],
    ["met5", 5.0, 2050.88], ["met5", 3115.0, 2050.88],
]
sources.VSS = [
    ["met5", 5.0, 24.48], ["met5", 3115.0, 24.48],
    ["met5", 5.0, 51.68], ["met5", 3115.0, 51.68],
    ["met5", 5.0, 78.88], ["met5", 3115.0, 78.88],
    ["met5", 5.0, 106.08], ["met5", 3115.0, 106.08],
    ["met5", 5.0, 133.28], ["met5", 3115.0, 133.28],
    ["met5", 5.0, 160.48], ["met5", 3115.0, 160.48],
    ["met5", 5.0, 187.68], ["met5", 3115.0, 187.68],
    ["met5", 5.0, 214.88], ["met5", 3115.0, 214.88],
    ["met5", 5.0, 242.08], ["met5", 3115.0, 242.08],
    ["met5", 5.0, 269.28], ["met5", 3115.0, 269.28],
    ["met5", 5.0, 296.48], ["met5", 3115.0, 296.48],
    ["met5", 5.0, 323.68], ["met5", 3115.0, 323.68],
    ["met5", 5.0, 350.88], ["met5", 3115.0, 350.88],
    ["met5", 5.0, 378.08], ["met5", 3115.0, 378.08],
    ["met5", 5.0, 405.28], ["met5", 3115.0, 405.28],
    ["met5", 5.0, 432.48], ["met5", 3115.0, 432.48],
    ["met5", 5.0, 459.68], ["met5", 3115.0, 459.68],
    ["met5", 5.0, 486.88], ["met5", 3115.0, 486.88],
    ["met5", 5.0, 514.08], ["met5", 3115.0, 514.08],
    ["met5", 5.0, 541.28], ["met5", 3115.0, 541.28],
    ["met5", 5.0, 568.48], ["met5", 3115.0, 568.48],
    ["met5", 5.0, 595.68], ["met5", 3115.0, 595.68],
    ["met5", 5.0, 622.88], ["met5", 3115.0, 622.88],
    ["met5", 5.0, 650.08], ["met5", 3115.0, 650.08],
    ["met5", 5.0, 677.28], ["met5", 3115.0, 677.28],
    ["met5", 5.0, 704.48], ["met5", 3115.0, 704.48],
    ["met5", 5.0, 731.68], ["met5", 3115.0, 731.68],
    ["met5", 5.0, 758.88], ["met5", 3115.0, 758.88],
    ["met5", 5.0, 786.08], ["met5", 3115.0, 786.08],
    ["met5", 5.0, 813.28], ["met5", 3115.0, 813.28],
    ["met5", 5.0, 840.48], ["met5", 3115.0, 840.48],
    ["met5", 5.0, 867.68], ["met5", 3115.0, 867.68],
    ["met5", 5.0, 894.88], ["met5", 3115.0, 894.88],
    ["met5", 5.0, 922.08], ["met5", 3115.0, 922.08],
    ["met5", 5.0, 949.28], ["met5", 3115.0, 949.28],
    ["met5", 5.0, 976.48], ["met5", 3115.0, 976.48],
    ["met5", 5.0, 1003.68], ["met5", 3115.0, 1003.68],
    ["met5", 5.0, 1030.88], ["met5", 3115.0, 1030.88],
    ["met5", 5.0, 1058.08], ["met5", 3115.0, 1058.08],
    ["met5", 5.0, 1085.28], ["met5", 3115.0, 1085.28],
    ["met5", 5.0, 1112.48], ["met5", 3115.0, 1112.48],
    ["met5", 5.0, 1139.68], ["met5", 3115.0, 1139.68],
    ["met5", 5.0, 1166.88], ["met5", 3115.0, 1166.88],
    ["met5", 5.0, 1194.08], ["met5", 3115.0, 1194.08],
    ["met5", 5.0, 1221.28], ["met5", 3115.0, 1221.28],
    ["met5", 5.0, 1248.48], ["met5", 3115.0, 1248.48],
    ["met5", 5.0, 1275.68], ["met5", 3115.0, 1275.68],
    ["met5", 5.0, 1302.88], ["met5", 3115.0, 1302.88],
    ["met5", 5.0, 1330.08], ["met5", 3115.0, 1330.08],
    ["met5", 5.0, 1357.28], ["met5", 3115.0, 1357.28],
    ["met5", 5.0, 1384.48], ["met5", 3115.0, 1384.48],
    ["met5", 5.0, 1411.68], ["met5", 3115.0, 1411.68],
    ["met5", 5.0, 1438.88], ["met5", 3115.0, 1438.88],
    ["met5", 5.0, 1466.08], ["met5", 3115.0, 1466.08],
    ["met5", 5.0, 1493.28], ["met5", 3115.0, 1493.28],
    ["met5", 5.0, 1520.48], ["met5", 3115.0, 1520.48],
    ["met5", 5.0, 1547.68], ["met5", 3115.0, 1547.68],
    ["met5", 5.0, 1574.88], ["met5", 3115.0, 1574.88],
    ["met5", 5.0, 1602.08], ["met5", 3115.0, 1602.08],
    ["met5", 5.0, 1629.28], ["met5", 3115.0, 1629.28],
    ["met5", 5.0, 1656.48], ["met5", 3115.0, 1656.48],
    ["met5", 5.0, 1683.68], ["met5", 3115.0, 1683.68],
    ["met5", 5.0, 1710.88], ["met5", 3115.0, 1710.88],
    ["met5", 5.0, 1738.08], ["met5", 3115.0, 1738.08],
    ["met5", 5.0, 1765.28], ["met5", 3115.0, 1765.28],
    ["met5", 5.0, 1792.48], ["met5", 3115.0, 1792.48],
    ["met5", 5.0, 1819.68], ["met5", 3115.0, 1819.68],
    ["met5", 5.0, 1846.88], ["met5", 3115.0, 1846.88],
    ["met5", 5.0, 1874.08], ["met5", 3115.0, 1874.08],
    ["met5", 5.0, 1901.28], ["met5", 3115.0, 1901.28],
    ["met5", 5.0, 1928.48], ["met5", 3115.0, 1928.48],
    ["met5", 5.0, 1955.68], ["met5", 3115.0, 1955.68],
    ["met5", 5.0, 1982.88], ["met5", 3115.0, 1982.88],
    ["met5", 5.0, 2010.08], ["met5", 3115.0, 2010.08],
    ["met5", 5.0, 2037.28], ["met5", 3115.0, 2037.28],
    ["met5", 5.0, 2064.48], ["met5", 3115.0, 2064.48],
]

# structure
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the registers never wait, so the APB ready is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the byte address bits are ignored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pred_fifo.wr_gray", "u_pred_fifo.rd_gray", "u_conf_fifo.wr_gray", "u_conf_fifo.rd_gray", "u_smp_cfg_mirror.src_request", "u_smp_cfg_mirror.dst_acknowledge", "u_msg_cfg_mirror.src_request", "u_msg_cfg_mirror.dst_acknowledge", "u_smp_stat_mirror.src_request", "u_smp_stat_mirror.dst_acknowledge", "u_msg_stat_mirror.src_request", "u_msg_stat_mirror.dst_acknowledge"]
reason = "Gray pointers of the two FIFOs, and request and acknowledge toggles of the four mirrors"

[[crossing]]
scheme = "synchroniser"
from = ["u_conf_fifo.rd_link.echo", "u_conf_fifo.rd_link.req", "u_conf_fifo.wr_link.echo", "u_conf_fifo.wr_link.req", "u_msg_cfg_mirror.dst_link.echo", "u_msg_cfg_mirror.dst_link.req", "u_msg_cfg_mirror.src_link.echo", "u_msg_cfg_mirror.src_link.req", "u_msg_stat_mirror.dst_link.echo", "u_msg_stat_mirror.dst_link.req", "u_msg_stat_mirror.src_link.echo", "u_msg_stat_mirror.src_link.req", "u_pred_fifo.rd_link.echo", "u_pred_fifo.rd_link.req", "u_pred_fifo.wr_link.echo", "u_pred_fifo.wr_link.req", "u_smp_cfg_mirror.dst_link.echo", "u_smp_cfg_mirror.dst_link.req", "u_smp_cfg_mirror.src_link.echo", "u_smp_cfg_mirror.src_link.req", "u_smp_stat_mirror.dst_link.echo", "u_smp_stat_mirror.dst_link.req", "u_smp_stat_mirror.src_link.echo", "u_smp_stat_mirror.src_link.req"]
reason = "restart request and echo of each crossing end, single-bit levels that change only after the other side has seen the last change, each taken through two stages"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_msg_n", "rst_smp_n"]
reason = "each raw reset enters its own domain's reset chain, and in every crossing end of its partner domains sets the partner monitor's first stage and the two flops of its echo block, each of which feeds one flop of the end's clock. The echo block reaches the end's echo flop through an AND with the end's own pending flag and its synchronized partner request, the two enables that gated_by names; its second flop is taken through one more stage, which keeps the block for the second edge after a release."
gated_by = ["u_pred_fifo.wr_link.pending", "u_pred_fifo.wr_link.req_sync.q", "u_pred_fifo.rd_link.pending", "u_pred_fifo.rd_link.req_sync.q", "u_conf_fifo.wr_link.pending", "u_conf_fifo.wr_link.req_sync.q", "u_conf_fifo.rd_link.pending", "u_conf_fifo.rd_link.req_sync.q", "u_smp_cfg_mirror.src_link.pending", "u_smp_cfg_mirror.src_link.req_sync.q", "u_smp_cfg_mirror.dst_link.pending", "u_smp_cfg_mirror.dst_link.req_sync.q", "u_smp_stat_mirror.src_link.pending", "u_smp_stat_mirror.src_link.req_sync.q", "u_smp_stat_mirror.dst_link.pending", "u_smp_stat_mirror.dst_link.req_sync.q", "u_msg_cfg_mirror.src_link.pending", "u_msg_cfg_mirror.src_link.req_sync.q", "u_msg_cfg_mirror.dst_link.pending", "u_msg_cfg_mirror.dst_link.req_sync.q", "u_msg_stat_mirror.src_link.pending", "u_msg_stat_mirror.src_link.req_sync.q", "u_msg_stat_mirror.dst_link.pending", "u_msg_stat_mirror.dst_link.req_sync.q"]

[[crossing]]
scheme = "synchroniser"
from = ["smp_mirror_ends_running", "smp_fifo_ends_running", "msg_mirror_ends_running", "msg_fifo_ends_running"]
reason = "run states of the crossing ends outside pclk for STATUS bits 0 to 2, each a level from one flop of clk_smp or clk_msg with no logic before its two-stage pclk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_smp_cfg_mirror.src_held", "u_msg_cfg_mirror.src_held", "u_smp_stat_mirror.src_held", "u_msg_stat_mirror.src_held"]
reason = "a mirror's held word is stable until acknowledged and is taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_pred_fifo.storage", "u_conf_fifo.storage"]
reason = "a FIFO entry is read only once the synchronized Gray write pointer shows it written, and is not rewritten until the read pointer passes it"

# faults
# The two crossing faults read the floorplan of the patched copy's netlist in
# place of the ECO's routed DEF, because the crossings need no placement.
[[fault]]
patch = "tests/faults/release_1_1/request_sync_one_stage.patch"
build = "tests/faults/eco_floorplan_def.sh"
fails = "crossings:synchroniser/u_pred_fifo.wr_gray"
release = true

[[fault]]
patch = "tests/faults/release_1_1/ingest_raw_reset.patch"
build = "tests/faults/eco_floorplan_def.sh"
fails = "crossings:reset/presetn"
release = true

[[fault]]
patch = "tests/faults/release_1_1/lane_drops_lag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crossing_row_removed.patch"
command = "make crossings CROSSING_NETLIST=build/eco/work/flow/synth/dwo.v"
says = "CROSSINGS DIFFER"

# The layout checks run with -o def, so that make does not write the DEF
# again from the database over the edited one.
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/turn_macro.py build/flow/results/sky130hd/dwo/eco/6_final.def 'u_delay_line.g_macro[1].sram.macro' FS"
command = "make -o def THREADS=4 VARIANT=eco STAGE=6_final check"
says = "FAIL  delay line: lower row N, upper row FS"

[[fault]]
name = "clock_tree_inverter_weak"
build = "python3 tests/faults/resize_cell.py build/flow/results/sky130hd/dwo/eco/6_final.def clkbuf_1_0_0_clk_smp 1"
command = "make -o def THREADS=4 VARIANT=eco STAGE=6_final clocks"
says = "clocks over their insertion or skew limit"
needs = ["build/flow/results/sky130hd/dwo/eco/6_final.spef"]

[[fault]]
name = "gate_test_enable_tied"
build = "python3 tests/faults/tie_pin.py build/flow/results/sky130hd/dwo/eco/6_final.v 'g_lane[3].u_clock_gate.gate' SCE 0"
command = "make VARIANT=eco scan-sim"
says = "SCAN FAIL"
needs = ["build/flow/results/sky130hd/dwo/eco/6_final.v"]

[[fault]]
name = "scan_input_tied"
build = "VARIANT=eco tests/faults/tie_scan_input.sh"
command = "make VARIANT=eco scan-sim"
says = "comes from constant 1'b0"
needs = ["build/flow/results/sky130hd/dwo/eco/6_final.v"]

# targets of the ECO: its twelve flops and the copied read cones of five
# APB read-data bits with their repair buffers, the old cones removed, no cell
# of 1.1 moved or resized, and the nets of those cells rerouted. The first
# estimate of 600 rerouted nets, set before the first routed ECO, counted only
# the nets that the patch creates; the sign-off count also holds the 420 nets
# of 1.1 that feed the copied cones and the 126 nets of the removed cells, and
# came to 836 (runs/r19_eco.rst).
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
