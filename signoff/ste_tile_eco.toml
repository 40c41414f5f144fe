# ==========================================================================
# ste_tile_eco.toml  sign-off configuration of the tile with the merge ECO
# ==========================================================================
include = "signoff/ste_tile.limits.toml"
design  = "designs/ste_tile_eco.json"

[files]
synth = "build/ste_tile_eco/synth.v"
odb   = "build/ste_tile_eco/9_final.odb"
gds   = "build/ste_tile_eco/views/ste_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ste_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Simulated with the rest of the top in the bench
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow, and the ECO's new flops by the ECO script"

# ==========================================================================
# Frozen since the signed-off tile
# ==========================================================================

# The ECO is made on the frozen tile's final database, so the outline,
# the pins and their order, the macros and every unchanged cell keep
# their places. Placement covers the macros. The cells that the ECO
# removes are listed under except, as the merge step writes them for the
# frozen database. The clock tree is not frozen, because the new flops
# hang on a tree of their own under the frozen gates.
[frozen]
start  = "build/ste_tile/9_final.odb"
keep   = ["ports", "outline", "pins", "pin_order", "placement"]
except = [
    "_07541_", "_07545_", "_08355_", "_08356_",
    "_08357_", "_08360_", "_08361_", "_08363_",
    "_08364_", "_08370_", "_08371_", "_08372_",
    "_08373_", "_08379_", "_08380_", "_08381_",
    "_08382_", "_08388_", "_08389_", "_08390_",
    "_08391_", "_08394_", "_08395_", "_08396_",
    "_08397_", "_08398_", "_08399_", "_08400_",
    "_08403_", "_08404_", "_08405_", "_08406_",
    "_08407_", "_08408_", "_08409_", "_08415_",
    "_08416_", "_08417_", "_08418_", "_08424_",
    "_08425_", "_08426_", "_08427_", "_08430_",
    "_08431_", "_08432_", "_08433_", "_08434_",
    "_08435_", "_08436_", "_08442_", "_08443_",
    "_08444_", "_08445_", "_08451_", "_08452_",
    "_08453_", "_08454_", "_08460_", "_08461_",
    "_08462_", "_08463_", "_08469_", "_08470_",
    "_08471_", "_08472_", "_08478_", "_08479_",
    "_08480_", "_08481_", "_08487_", "_08488_",
    "_08489_", "_08490_", "_08496_", "_08497_",
    "_08498_", "_08499_", "_08505_", "_08506_",
    "_08507_", "_08508_", "_08514_", "_08515_",
    "_08516_", "_08517_", "_08523_", "_08524_",
    "_08525_", "_08526_", "_08532_", "_08533_",
    "_08534_", "_08535_", "_08538_", "_08539_",
    "_08540_", "_08541_", "_08542_", "_08543_",
    "_08544_", "_08547_", "_08548_", "_08549_",
    "_08550_", "_08551_", "_08552_", "_08553_",
    "_08559_", "_08560_", "_08561_", "_08562_",
    "_08568_", "_08569_", "_08570_", "_08571_",
    "_08574_", "_08575_", "_08576_", "_08577_",
    "_08578_", "_08579_", "_08580_", "_08586_",
    "_08587_", "_08588_", "_08589_", "_08592_",
    "_08593_", "_08594_", "_08595_", "_08596_",
    "_08597_", "_08598_", "_08604_", "_08605_",
    "_08606_", "_08607_", "_08610_", "_08611_",
    "_08612_", "_08613_", "_08614_", "_08615_",
    "_08616_", "_08622_", "_08623_", "_08624_",
    "_08625_", "_08631_", "_08632_", "_08633_",
    "_08634_", "_08640_", "_08641_", "_08642_",
    "_08643_", "_08649_", "_08650_", "_08651_",
    "_08652_", "_08658_", "_08659_", "_08660_",
    "_08661_", "_08664_", "_08665_", "_08666_",
    "_08667_", "_08668_", "_08669_", "_08670_",
    "_08676_", "_08677_", "_08678_", "_08679_",
    "_08685_", "_08686_", "_08687_", "_08688_",
    "_08694_", "_08695_", "_08696_", "_08697_",
    "_08700_", "_08701_", "_08702_", "_08703_",
    "_08704_", "_08705_", "_08706_", "_08712_",
    "_08713_", "_08714_", "_08715_", "_08718_",
    "_08719_", "_08720_", "_08721_", "_08722_",
    "_08723_", "_08724_", "_08730_", "_08731_",
    "_08732_", "_08733_", "_08739_", "_08740_",
    "_08741_", "_08742_", "_08748_", "_08749_",
    "_08750_", "_08751_", "_08754_", "_08755_",
    "_08756_", "_08757_", "_08758_", "_08759_",
    "_08760_", "_08766_", "_08767_", "_08768_",
    "_08769_", "_08775_", "_08776_", "_08777_",
    "_08778_", "_08781_", "_08782_", "_08783_",
    "_08784_", "_08785_", "_08786_", "_08787_",
    "_08793_", "_08794_", "_08795_", "_08796_",
    "_08802_", "_08803_", "_08804_", "_08805_",
    "_08811_", "_08812_", "_08813_", "_08814_",
    "_08820_", "_08821_", "_08822_", "_08823_",
    "_08829_", "_08830_", "_08831_", "_08832_",
    "_08838_", "_08839_", "_08840_", "_08841_",
    "_08847_", "_08848_", "_08849_", "_08850_",
    "_08856_", "_08857_", "_08858_", "_08859_",
    "_08865_", "_08866_", "_08867_", "_08868_",
    "_08874_", "_08875_", "_08876_", "_08877_",
    "_08883_", "_08884_", "_08885_", "_08886_",
    "_08892_", "_08893_", "_08894_", "_08895_",
    "_08898_", "_08899_", "_08900_", "_08901_",
    "_08902_", "_08903_", "_08904_", "_08910_",
    "_08911_", "_08912_", "_08913_", "_08919_",
    "_08920_", "_08921_", "_08922_", "_08928_",
    "_08929_", "_08930_", "_08931_", "_08934_",
    "_08935_", "_08936_", "_08937_", "_08938_",
    "_08939_", "_08940_", "_08946_", "_08947_",
    "_08948_", "_08949_", "_08952_", "_08953_",
    "_08954_", "_08955_", "_08956_", "_08957_",
    "_08958_", "_08968_", "_08969_", "_08970_",
    "_08971_", "_08974_", "_08975_", "_08976_",
    "_08977_", "_08978_", "_08979_", "_08980_",
    "_08986_", "_08987_", "_08988_", "_08989_",
    "_08995_", "_08996_", "_08997_", "_08998_",
    "_09004_", "_09005_", "_09006_", "_09007_",
    "_09013_", "_09014_", "_09015_", "_09016_",
    "_09022_", "_09023_", "_09024_", "_09025_",
    "_09031_", "_09032_", "_09033_", "_09034_",
    "_09040_", "_09041_", "_09042_", "_09043_",
    "_09049_", "_09050_", "_09051_", "_09052_",
    "_09058_", "_09059_", "_09060_", "_09061_",
    "_09067_", "_09068_", "_09069_", "_09070_",
    "_09076_", "_09077_", "_09078_", "_09079_",
    "_09085_", "_09086_", "_09087_", "_09088_",
    "_09094_", "_09095_", "_09096_", "_09097_",
    "_09103_", "_09104_", "_09105_", "_09106_",
    "_09112_", "_09113_", "_09114_", "_09115_",
    "_09118_", "_09119_", "_09120_", "_09121_",
    "_09122_", "_09123_", "_09124_", "_09130_",
    "_09131_", "_09132_", "_09133_", "_09139_",
    "_09140_", "_09141_", "_09142_", "_09145_",
    "_09146_", "_09147_", "_09148_", "_09149_",
    "_09150_", "_09151_", "_09157_", "_09158_",
    "_09159_", "_09160_", "_09166_", "_09167_",
    "_09168_", "_09169_", "_09175_", "_09176_",
    "_09177_", "_09178_", "_09181_", "_09182_",
    "_09183_", "_09184_", "_09185_", "_09186_",
    "_09187_", "_09188_", "_09189_", "_09190_",
    "_09193_", "_09194_", "_09195_", "_09196_",
    "_09199_", "_09200_", "_09201_", "_09202_",
    "_09203_", "_09204_", "_09205_", "_09211_",
    "_09212_", "_09213_", "_09214_", "_09220_",
    "_09221_", "_09222_", "_09223_", "_09229_",
    "_09230_", "_09231_", "_09232_", "_09238_",
    "_09239_", "_09240_", "_09241_", "_09247_",
    "_09248_", "_09249_", "_09250_", "_09253_",
    "_09254_", "_09255_", "_09256_", "_09257_",
    "_09258_", "_09259_", "_09265_", "_09266_",
    "_09267_", "_09268_", "_09271_", "_09272_",
    "_09273_", "_09274_", "_09275_", "_09276_",
    "_09277_", "_09283_", "_09284_", "_09285_",
    "_09286_", "_09292_", "_09293_", "_09294_",
    "_09295_", "_09751_", "_09752_", "_09753_",
    "_09754_", "_10223_", "_10224_", "_10225_",
    "_10226_", "_10227_", "_10228_", "_10229_",
    "_10230_", "_10231_", "_10232_", "_10233_",
    "_10234_", "_10235_", "_10236_", "_10237_",
    "_10238_", "_10239_", "_10240_", "_10241_",
    "_10242_", "_10243_", "_10244_", "_10245_",
    "_10246_", "_10247_", "_10248_", "_10249_",
    "_10250_", "_10251_", "_10252_", "_10253_",
    "_10254_", "_10255_", "_10256_", "_10257_",
    "_10258_", "_10259_", "_10260_", "_10261_",
    "_10262_", "_10263_", "_10264_", "_10265_",
    "_10266_", "_10267_", "_10268_", "_10269_",
    "_10270_", "_10271_", "_10272_", "_10273_",
    "_10274_", "_10275_", "_10276_", "_10277_",
    "_10278_", "_10279_", "_10280_", "_10281_",
    "_10282_", "_10283_", "_10284_", "_10285_",
    "_10286_", "_10287_", "_10288_", "_10289_",
    "_10290_", "_10291_", "_10292_", "_10293_",
    "_10294_", "_10295_", "_10296_", "_10297_",
    "_10298_", "_10299_", "_10300_", "_10301_",
    "_10302_", "_10303_", "_10304_", "_10305_",
    "_10306_", "_10307_", "_10308_", "_10309_",
    "_10310_", "_10311_", "_10312_", "_10313_",
    "_10314_", "_10315_", "_10316_", "_10317_",
    "_10318_", "_10319_", "_10320_", "_10321_",
    "_10322_", "_10323_", "_10324_", "_10325_",
    "_10326_", "_10327_", "_10328_", "_10329_",
    "_10330_", "_10331_", "_10332_", "_10333_",
    "_10334_", "_10335_", "_10336_", "_10337_",
    "_10338_", "_10339_", "_10340_", "_10341_",
    "_10342_", "_10343_", "_10344_", "_10345_",
    "_10346_", "_10347_", "_10348_", "_10349_",
    "_10350_", "_10351_", "_10352_", "_10353_",
    "_10354_", "_10355_", "_10356_", "_10357_",
    "_10358_", "_10359_", "_10360_", "_10361_",
    "_10362_", "_10363_", "_10364_", "_10365_",
    "_10366_", "_10367_", "_10368_", "_10369_",
    "_10370_", "_10371_", "_10372_", "_10373_",
    "_10374_", "_10375_", "_10376_", "_10377_",
    "_10378_", "_10379_", "_10380_", "_10381_",
    "_10382_", "_10383_", "_10384_", "_10385_",
    "_10386_", "_10387_", "_10388_", "_10389_",
    "_10390_", "_10391_", "_10392_", "_10393_",
    "_10394_", "_10395_", "_10396_", "_10397_",
    "_10398_", "_10399_", "_10400_", "_10401_",
    "_10402_", "_10403_", "_10404_", "_10405_",
    "_10406_", "_10407_", "_10408_", "_10409_",
    "_10410_", "_10411_", "_10412_", "_10413_",
    "_10414_", "_10415_", "_10416_", "_10417_",
    "_10418_", "_10419_", "_10420_", "_10421_",
    "_10422_", "_10423_", "_10424_", "_10425_",
    "_10426_", "_10427_", "_10428_", "_10429_",
    "_10430_", "_10431_", "_10432_", "_10433_",
    "_10434_", "_10435_", "_10436_", "_10437_",
    "_10438_", "_10439_", "_10440_", "_10441_",
    "_10442_", "_10443_", "_10444_", "_10445_",
    "_10446_", "_10447_", "_10448_", "_10449_",
    "_10450_", "_10451_", "_10452_", "_10453_",
    "_10454_", "_10455_", "_10456_", "_10457_",
    "_10458_", "_10459_", "_10460_", "_10461_",
    "_10462_", "_10463_", "_10464_", "_10465_",
    "_10466_", "_10467_", "_10468_", "_10469_",
    "_10470_", "_10471_", "_10472_", "_10473_",
    "_10474_", "_10475_", "_10476_", "_10477_",
    "_10478_", "_10479_", "_10480_", "_10481_",
    "_10482_", "_10483_", "_10484_", "_10485_",
    "_10486_", "_10487_", "_10488_", "_10489_",
    "_10490_", "_10491_", "_10492_", "_10493_",
    "_10494_", "_10495_", "_10496_", "_10497_",
    "_10498_", "_10499_", "_10500_", "_10501_",
    "_10502_", "_10503_", "_10504_", "_10505_",
    "_10506_", "_10507_", "_10508_", "_10509_",
    "_10510_", "_10511_", "_10512_", "_10513_",
    "_10514_", "_10515_", "_10516_", "_10517_",
    "_10518_", "_10519_", "_10520_", "_10521_",
    "_10522_", "_10523_", "_10524_", "_10525_",
    "_10526_", "_10527_", "_10528_", "_10529_",
    "_10530_", "_10531_", "_10532_", "_10533_",
    "_10534_", "_10535_", "_10536_", "_10537_",
    "_10538_", "_10539_", "_10540_", "_10541_",
    "_10542_", "_10543_", "_10544_", "_10545_",
    "_10546_", "_10547_", "_10548_", "_10549_",
    "_10550_", "_10551_", "_10552_", "_10553_",
    "_10554_", "_10555_", "_10556_", "_10557_",
    "_10558_", "_10559_", "_10560_", "_10561_",
    "_10562_", "_10563_", "_10564_", "_10565_",
    "_10566_", "_10567_", "_10568_", "_10569_",
    "_10570_", "_10571_", "_10572_", "_10573_",
    "_10574_", "_10575_", "_10576_", "_10577_",
    "_10578_", "_10579_", "_10580_", "_10581_",
    "_10582_", "_10583_", "_10584_", "_10585_",
    "_10586_", "_10587_", "_10588_", "_10589_",
    "_10590_", "_10591_", "_10592_", "_10593_",
    "_10594_", "_10595_", "_10596_", "_10597_",
    "_10598_", "_10599_", "_10600_", "_10601_",
    "_10602_", "_10603_", "_10609_", "_10610_",
    "_10611_", "_10612_", "_10618_", "_10619_",
    "_10620_", "_10621_", "_10627_", "_10628_",
    "_10629_", "_10630_", "_10633_", "_10634_",
    "_10635_", "_10636_", "_10637_", "_10638_",
    "_10639_", "_10645_", "_10646_", "_10647_",
    "_10648_", "_10676_", "_10677_", "_10678_",
    "_10684_", "_10685_", "_10686_", "_10692_",
    "_10693_", "_10694_", "_10700_", "_10701_",
    "_10702_", "_10708_", "_10709_", "_10710_",
    "_10716_", "_10717_", "_10718_", "_10724_",
    "_10725_", "_10726_", "_10732_", "_10733_",
    "_10734_", "_10740_", "_10741_", "_10742_",
    "_10745_", "_10746_", "_10747_", "_10748_",
    "_10749_", "_10750_", "_10756_", "_10757_",
    "_10758_", "_10764_", "_10765_", "_10766_",
    "_10772_", "_10773_", "_10774_", "_10780_",
    "_10781_", "_10782_", "_10785_", "_10786_",
    "_10787_", "_10788_", "_10789_", "_10790_",
    "_13511_", "_13512_", "_13513_", "_13514_",
    "_13515_", "_13516_", "_13517_", "_13542_",
    "_13543_", "_13544_", "_13545_", "_13575_",
    "_13576_", "_13577_", "_13590_", "_13591_",
    "_13592_", "hold2441", "hold2462", "hold2500",
    "hold2735", "hold2781", "hold2975", "hold3067",
    "hold3074", "hold3085", "hold3100", "hold3243",
    "load_slew1627", "load_slew1629", "load_slew1630", "load_slew1763",
    "load_slew1779", "load_slew1780", "load_slew1782", "load_slew1949",
    "load_slew1950", "load_slew1960", "load_slew1962", "load_slew1963",
    "load_slew1966", "load_slew1968", "load_slew2252", "load_slew343",
    "load_slew376", "load_slew377", "load_slew378", "load_slew379",
    "load_slew380", "load_slew382", "load_slew383", "load_slew385",
    "load_slew387", "match_command_way[0]$_DFF_P_", "wire1162", "wire1163",
    "wire1164", "wire1165", "wire1166", "wire1167",
    "wire1626", "wire1628", "wire1764", "wire1765",
    "wire1777", "wire1778", "wire1781", "wire1783",
    "wire1784", "wire1786", "wire1946", "wire1947",
    "wire1948", "wire1961", "wire1965", "wire1967",
    "wire1969", "wire3112", "wire3226", "wire338",
    "wire339", "wire342", "wire375", "wire381",
    "wire384", "wire386", "wire388", "wire389",
]
reason = "the ECO removes match_command_way[0], which no longer selects the half, and the gates and buffers of the old merge and read-back cones that nothing reads once the changed registers take their new cones (specification, section 18.6)"

# ==========================================================================
# Targets of the ECO
# ==========================================================================

# Same outline as the frozen tile, 173.88 x 91.80 um (section 17 of the
# specification), whose upper bound the limits give
[[goal]]
figure = "die_area_um2"
min = 15962

# The merge adds 132 flops and their cones, one flop and its cones go,
# and nothing moves
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

# ==========================================================================
# Port budgets
# ==========================================================================

[[timing.port]]
name = "req_i*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "idle_i*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_o*"
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wbus_valid_i"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wbus_*"
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rbus_*"
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
