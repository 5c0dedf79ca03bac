include = "signoff/charoite.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/charoite.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 1.1 is a functional ECO on release 1.0's routed layout (eco/release_1.1, flow/eco.tcl), which is rebuilt
# from its listed commit in build/revisions/v1.0. Every start cell keeps its place and master, and the clock tree
# keeps its cells and sinks, apart from the cells named here.
[frozen]
start = "build/revisions/v1.0/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new sinks: the SATURATED counter, its clock gate and the clip pulse
  "u_regs.saturated_count*", "u_regs.u_saturated_gate.u_icg", "u_jets.saturated*",
  # spare flops, added with their clock pins tied low
  "spare_*_sdfh_*",
  # release 1.0's read mux and bridge decode, left without a load by the patch (its remove records)
  "_057507_", "_057548_", "_057549_", "_057550_", "_057551_", "_060391_", "_060392_", "_060393_", "_062141_",
  "_062143_", "_063620_", "_066336_", "_069406_", "_069407_", "_069805_", "_069806_", "_069807_", "_069808_",
  "_069809_", "_069810_", "_069811_", "_069812_", "_069813_", "_069814_", "_069815_", "_069820_", "_069821_",
  "_069822_", "_069823_", "_069824_", "_069825_", "_069826_", "_069827_", "_069828_", "_069829_", "_069830_",
  "_069831_", "_069832_", "_069833_", "_069834_", "_069835_", "_069836_", "_069837_", "_069838_", "_069839_",
  "_069840_", "_069841_", "_069842_", "_069843_", "_069844_", "_069845_", "_069846_", "_069847_", "_069848_",
  "_069849_", "_069850_", "_069851_", "_069852_", "_069853_", "_069854_", "_069855_", "_069856_", "_069857_",
  "_069858_", "_069859_", "_069860_", "_069861_", "_069862_", "_069863_", "_069864_", "_069865_", "_069866_",
  "_069867_", "_069868_", "_069869_", "_069870_", "_069871_", "_069872_", "_069873_", "_069874_", "_069875_",
  "_069876_", "_069877_", "_069878_", "_069879_", "_069880_", "_069881_", "_069882_", "_069883_", "_069884_",
  "_069885_", "_069886_", "_069887_", "_069888_", "_069889_", "_073417_", "_073418_", "_073419_", "_073420_",
  "_073421_", "_073680_", "_073687_", "_073688_", "_073689_", "_073690_", "_073691_", "_073692_", "_073693_",
  "_073694_", "_074306_", "_074447_", "_074448_", "_074449_", "_074450_", "_074476_", "_074477_", "_074478_",
  "_074479_", "_075638_", "_075639_", "_075640_", "_075641_", "_075642_", "_075643_", "_075644_", "_075645_",
  "_075646_", "_075647_", "_075648_", "_075649_", "_075650_", "_075651_", "_075652_", "_075653_", "_075654_",
  "_075655_", "_075656_", "_075657_", "_075658_", "_075659_", "_075660_", "_075661_", "_075662_", "_075663_",
  "_075664_", "_075665_", "_075666_", "_075667_", "_075668_", "_075669_", "_075670_", "_075671_", "_075672_",
  "_075673_", "_075674_", "_075675_", "_075676_", "_075677_", "_075678_", "_075679_", "_075680_", "_075681_",
  "_075682_", "_075683_", "_075684_", "_075685_", "_075686_", "_075687_", "_075688_", "_075689_", "_075690_",
  "_075691_", "_075692_", "_075693_", "_075694_", "_075695_", "_075696_", "_075697_", "_075698_", "_075699_",
  "_075700_", "_075701_", "_075702_", "_075703_", "_080459_", "_080460_", "_080586_", "_080587_", "_080588_",
  "_080589_", "_080590_", "_080591_", "_080592_", "_080593_", "_080594_", "_080595_", "_080596_", "_080597_",
  "_080598_", "_080599_", "_080600_", "_080601_", "_082965_", "_082966_", "_082967_", "_082968_", "_082969_",
  "_082970_", "_082971_", "_082972_", "_082973_", "_082974_", "_082975_", "_082976_", "_082977_", "_082978_",
  "_082979_", "_082980_", "_082981_", "_082982_", "_082983_", "_082984_", "_082985_", "_083104_", "_083105_",
  "_083106_", "_083107_", "_083108_", "_083109_", "_083110_", "_083111_", "_083112_", "_083113_", "_083114_",
  "_083115_", "_083116_", "_083117_", "_083118_", "_083119_", "_083120_", "_083121_", "_083122_", "_083123_",
  "_083124_", "_083884_", "_083885_", "_083886_", "_083887_", "_083888_", "_083889_", "_083890_", "_083891_",
  "rebuffer2", "rebuffer43", "rebuffer49", "rebuffer54", "rebuffer56", "rebuffer60", "rebuffer64", "rebuffer71",
  "rebuffer2955", "rebuffer3335", "rebuffer3337",
]
reason = "release 1.1 adds the SATURATED register as a functional ECO on release 1.0, with spare cells"

[[mode]]
name = "func"
sdc = ["constraints/charoite.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/charoite.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the two chains that pass from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["s_cand_tdata[39]", "s_cand_tdata[40]", "s_cand_tdata[41]", "s_cand_tdata[42]", "s_cand_tdata[43]", "s_cand_tdata[44]", "s_cand_tdata[45]", "s_cand_tdata[46]", "s_cand_tdata[47]", "s_cand_tdata[48]", "s_cand_tdata[49]", "s_cand_tdata[50]", "s_cand_tdata[51]", "s_cand_tdata[52]", "s_cand_tdata[53]", "s_cand_tdata[54]", "s_cand_tdata[55]", "s_cand_tdata[56]", "s_cand_tdata[57]", "s_cand_tdata[58]", "s_cand_tdata[59]", "s_cand_tdata[60]", "s_cand_tdata[61]", "s_cand_tdata[62]", "s_cand_tdata[63]", "htrans[0]"]
reason = "bits 63:39 of a candidate beat are ignored, and a sequential transfer is handled as a non-sequential one"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin reaches only reset synchronisers: the core's, the stream ports' and the bridge's core-reset flag, each asserting asynchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset pin reaches only the bridge's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.core_ready"]
reason = "the four-phase request and acknowledge, and the core's ready indication, each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_write", "u_bridge.request_wdata"]
reason = "held on hclk from before the request rises until the acknowledge is seen, and taken on clk only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "held on clk from before the acknowledge rises until the next request, and taken on hclk only after the acknowledge synchroniser"
