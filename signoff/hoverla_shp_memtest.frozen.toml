# written by flow/eco_frozen.py from the ECO's list of removed cells (make eco-frozen)
[frozen]
start = "build/flow/results/ihp-sg13g2/hoverla_shp/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "FILLER_*",
  "ANTENNA_38",
  "_77064_",
  "_77065_",
  "_77066_",
  "_77067_",
  "_77068_",
  "_77107_",
  "_77109_",
  "_77110_",
  "_77111_",
  "_77112_",
  "_77113_",
  "_77114_",
  "_77115_",
  "_77117_",
  "_77119_",
  "_77120_",
  "_77121_",
  "_77122_",
  "_77123_",
  "_77124_",
  "_77125_",
  "_77126_",
  "_77127_",
  "_77128_",
  "_77129_",
  "_77130_",
  "_77131_",
  "_77132_",
  "_77133_",
  "_77134_",
  "_77136_",
  "_77138_",
  "_77139_",
  "_77140_",
  "_77141_",
  "_77142_",
  "_77143_",
  "_77144_",
  "_77145_",
  "_77146_",
  "_77147_",
  "_77148_",
  "_77149_",
  "_77150_",
  "_77151_",
  "_77152_",
  "_77153_",
  "_77154_",
  "_77155_",
  "_77156_",
  "_77157_",
  "_77159_",
  "_77160_",
  "_77161_",
  "_77162_",
  "_77163_",
  "_77164_",
  "_77165_",
  "_77166_",
  "_77167_",
  "_77168_",
  "_77169_",
  "_77170_",
  "_77171_",
  "_77172_",
  "_77173_",
  "_77174_",
  "_77175_",
  "_77176_",
  "_77177_",
  "_77178_",
  "_77179_",
  "_77180_",
  "_77181_",
  "_77182_",
  "_77183_",
  "_77184_",
  "_77185_",
  "_77186_",
  "_77187_",
  "_77188_",
  "_77189_",
  "_77190_",
  "_77191_",
  "_77192_",
  "_77193_",
  "_77208_",
  "_77210_",
  "_77211_",
  "_77212_",
  "_77213_",
  "_77215_",
  "_77216_",
  "_77217_",
  "_77219_",
  "_77220_",
  "_77222_",
  "_77223_",
  "_77224_",
  "_77225_",
  "_77231_",
  "_77233_",
  "_77234_",
  "_77235_",
  "_77236_",
  "_77237_",
  "_77238_",
  "_77239_",
  "_77240_",
  "_77241_",
  "_77242_",
  "_77247_",
  "_77248_",
  "_77249_",
  "_78766_",
  "_78770_",
  "_78772_",
  "_78774_",
  "_78775_",
  "_78778_",
  "_78780_",
  "_78782_",
  "_78783_",
  "_78784_",
  "_78791_",
  "_78793_",
  "_78795_",
  "_78796_",
  "_78797_",
  "_78799_",
  "_78802_",
  "_78807_",
  "_78808_",
  "_78810_",
  "_78812_",
  "_78814_",
  "_78816_",
  "_78817_",
  "_78818_",
  "_78820_",
  "_78824_",
  "_78827_",
  "_78828_",
  "_78831_",
  "_78833_",
  "_78835_",
  "_78836_",
  "_78837_",
  "_78838_",
  "_78842_",
  "_78845_",
  "_78850_",
  "_78851_",
  "_78861_",
  "_78862_",
  "_78863_",
  "_78866_",
  "_78868_",
  "_78872_",
  "_78873_",
  "_78874_",
  "_78875_",
  "_78878_",
  "_78881_",
  "_78884_",
  "_78887_",
  "_78888_",
  "_78891_",
  "_78893_",
  "_78894_",
  "_78899_",
  "_78900_",
  "_78903_",
  "_78904_",
  "_78907_",
  "_78911_",
  "_78912_",
  "_78913_",
  "_78916_",
  "_78919_",
  "_78922_",
  "_78925_",
  "_78926_",
  "_78927_",
  "_78930_",
  "_78932_",
  "_78933_",
  "_78934_",
  "_78937_",
  "_78940_",
  "_78941_",
  "_78947_",
  "_78948_",
  "_78952_",
  "_78956_",
  "_78959_",
  "_78960_",
  "_78961_",
  "_78962_",
  "_78967_",
  "_78971_",
  "_78974_",
  "_78975_",
  "_78979_",
  "_78980_",
  "_78985_",
  "_78986_",
  "_78987_",
  "_78989_",
  "_78991_",
  "_78995_",
  "_78996_",
  "_78999_",
  "_79002_",
  "_79005_",
  "_79008_",
  "_79009_",
  "_79012_",
  "_79013_",
  "_79014_",
  "_79016_",
  "_79017_",
  "_79020_",
  "_79023_",
  "_79024_",
  "_79027_",
  "_79030_",
  "_79032_",
  "_79034_",
  "_79035_",
  "_79038_",
  "_79039_",
  "_79040_",
  "_79044_",
  "_79047_",
  "_79048_",
  "_79049_",
  "_79050_",
  "_79051_",
  "_79977_",
  "_79979_",
  "_79980_",
  "_79981_",
  "_79985_",
  "_79987_",
  "_79988_",
  "_79989_",
  "_79992_",
  "_79995_",
  "_79996_",
  "_79999_",
  "_80002_",
  "_80004_",
  "_80006_",
  "_80007_",
  "_80010_",
  "_80011_",
  "_80013_",
  "_80015_",
  "_80017_",
  "_80019_",
  "_80020_",
  "_80022_",
  "_80024_",
  "_80026_",
  "_80027_",
  "_80028_",
  "_80029_",
  "_80032_",
  "_80035_",
  "_80038_",
  "_80039_",
  "_80042_",
  "_80045_",
  "_80048_",
  "_80051_",
  "_80052_",
  "_80055_",
  "_80058_",
  "_80061_",
  "_80064_",
  "_80065_",
  "_80068_",
  "_80071_",
  "_80074_",
  "_80075_",
  "_80078_",
  "_80079_",
  "_80080_",
  "_80081_",
  "_80083_",
  "_80085_",
  "_80087_",
  "_80089_",
  "_80090_",
  "_80093_",
  "_80095_",
  "_80096_",
  "_80098_",
  "_80101_",
  "_80102_",
  "_80104_",
  "_80106_",
  "_80108_",
  "_80112_",
  "_80113_",
  "_80117_",
  "_80118_",
  "_80119_",
  "_80121_",
  "_80123_",
  "_80125_",
  "_80127_",
  "_80128_",
  "_80130_",
  "_80133_",
  "_80136_",
  "_80137_",
  "_80139_",
  "_80141_",
  "_80143_",
  "_80145_",
  "_80146_",
  "_80148_",
  "_80150_",
  "_80153_",
  "_80154_",
  "_80155_",
  "_80156_",
  "_80158_",
  "_80160_",
  "_80162_",
  "_80164_",
  "_80165_",
  "_80167_",
  "_80169_",
  "_80171_",
  "_80173_",
  "_80174_",
  "_80176_",
  "_80178_",
  "_80180_",
  "_80182_",
  "_80183_",
  "_80185_",
  "_80187_",
  "_80189_",
  "_80192_",
  "_80193_",
  "_80194_",
  "_80198_",
  "_80199_",
  "_80201_",
  "_80204_",
  "_80207_",
  "_80208_",
  "_80210_",
  "_80212_",
  "_80214_",
  "_80216_",
  "_80217_",
  "_80220_",
  "_80222_",
  "_80224_",
  "_80225_",
  "_80226_",
  "_80227_",
  "_84437_",
  "_84438_",
  "_84439_",
  "_84440_",
  "_84441_",
  "_84442_",
  "_84443_",
  "_84444_",
  "_84445_",
  "_84446_",
  "_84447_",
  "_84448_",
  "_84449_",
  "_84450_",
  "_84451_",
  "_84452_",
  "_84453_",
  "_84454_",
  "_84457_",
  "_84458_",
  "_84459_",
  "_84460_",
  "_84461_",
  "_84462_",
  "_84463_",
  "_84464_",
  "_84465_",
  "_84466_",
  "_84467_",
  "_84468_",
  "_84469_",
  "_84470_",
  "_84471_",
  "_84472_",
  "_84473_",
  "_84474_",
  "_84475_",
  "_84476_",
  "_84477_",
  "_84478_",
  "_84479_",
  "_84480_",
  "_84481_",
  "_84482_",
  "_84483_",
  "_84484_",
  "_84485_",
  "_84486_",
  "_84487_",
  "_84488_",
  "place11439",
  "place11506",
  "place11511",
  "place11533",
  "place11534",
  "place11537",
  "place11538",
  "place11563",
  "place11564",
  "place11565",
  "place11566",
  "place11567",
  "place11568",
  "place11579",
  "place11580",
  "place11611",
  "place11612",
  "place11613",
  "place11621",
  "place11622",
  "place11790",
  "place11791",
  "place11808",
  "place11813",
  "place11815",
  "place12040",
  "place12042",
  "place12073",
  "place13393",
  "place13834",
  "place13856",
  "place13857",
  "place14064",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_100",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_101",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_102",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_103",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_104",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_105",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_106",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_107",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_108",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_109",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_110",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_111",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_112",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_113",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_114",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_115",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_116",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_117",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_118",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_119",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_120",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_121",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_122",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_123",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_124",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_125",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_126",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_127",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_128",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_129",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_130",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_131",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_132",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_133",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_134",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_135",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_136",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_137",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_138",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_139",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_140",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_141",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_142",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_143",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_144",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_145",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_146",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_147",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_148",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_149",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_150",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_151",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_152",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_153",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_154",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_155",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_156",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_157",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_158",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_17",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_18",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_19",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_20",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_21",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_22",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_23",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_24",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_25",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_26",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_27",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_28",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_29",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_30",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_31",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_32",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_33",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_34",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_35",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_36",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_37",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_38",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_39",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_40",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_41",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_42",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_43",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_44",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_45",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_46",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_47",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_48",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_49",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_50",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_51",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_52",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_53",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_54",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_55",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_56",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_57",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_58",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_59",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_60",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_61",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_62",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_63",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_64",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_65",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_66",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_67",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_68",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_69",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_70",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_71",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_72",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_73",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_74",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_75",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_76",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_77",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_78",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_79",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_80",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_81",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_82",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_83",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_84",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_85",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_86",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_87",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_88",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_89",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_91",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_92",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_93",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_94",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_95",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_96",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_97",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_98",
  "u_front.u_linebuf.g_buffer[0].u_sram.u_macro_99",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_163",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_164",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_165",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_166",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_167",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_168",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_169",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_170",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_171",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_172",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_173",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_174",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_175",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_176",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_177",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_178",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_179",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_180",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_181",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_182",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_183",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_184",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_185",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_186",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_187",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_188",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_189",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_190",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_191",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_192",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_193",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_194",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_195",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_196",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_197",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_198",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_199",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_200",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_201",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_202",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_203",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_204",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_205",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_206",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_207",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_208",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_209",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_210",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_211",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_212",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_213",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_214",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_215",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_216",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_217",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_218",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_219",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_220",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_221",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_222",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_223",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_224",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_225",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_226",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_227",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_228",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_229",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_230",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_231",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_232",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_233",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_234",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_235",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_237",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_238",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_239",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_240",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_241",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_242",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_243",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_244",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_245",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_246",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_247",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_248",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_249",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_250",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_251",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_252",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_253",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_254",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_255",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_256",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_257",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_258",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_259",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_260",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_261",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_262",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_263",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_264",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_265",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_266",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_267",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_268",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_269",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_270",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_271",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_272",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_273",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_274",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_275",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_276",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_277",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_278",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_279",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_280",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_281",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_282",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_283",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_284",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_285",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_286",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_287",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_288",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_289",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_290",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_291",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_292",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_293",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_294",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_295",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_296",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_297",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_298",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_299",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_300",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_301",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_302",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_303",
  "u_front.u_linebuf.g_buffer[1].u_sram.u_macro_304",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_309",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_310",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_311",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_312",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_313",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_314",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_315",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_316",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_317",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_318",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_319",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_320",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_321",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_322",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_323",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_324",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_325",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_326",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_327",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_328",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_329",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_330",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_331",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_332",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_333",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_334",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_335",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_336",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_337",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_338",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_339",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_340",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_341",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_342",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_343",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_344",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_345",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_346",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_347",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_348",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_349",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_350",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_351",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_352",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_353",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_354",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_355",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_356",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_357",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_358",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_359",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_360",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_361",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_362",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_363",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_364",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_365",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_366",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_367",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_368",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_369",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_370",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_371",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_372",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_373",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_374",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_375",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_376",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_377",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_378",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_379",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_380",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_381",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_383",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_384",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_385",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_386",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_387",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_388",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_389",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_390",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_391",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_392",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_393",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_394",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_395",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_396",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_397",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_398",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_399",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_400",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_401",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_402",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_403",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_404",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_405",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_406",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_407",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_408",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_409",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_410",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_411",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_412",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_413",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_414",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_415",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_416",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_417",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_418",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_419",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_420",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_421",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_422",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_423",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_424",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_425",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_426",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_427",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_428",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_429",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_430",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_431",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_432",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_433",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_434",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_435",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_436",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_437",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_438",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_439",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_440",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_441",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_442",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_443",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_444",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_445",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_446",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_447",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_448",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_449",
  "u_front.u_linebuf.g_buffer[2].u_sram.u_macro_450",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_455",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_456",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_457",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_458",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_459",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_460",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_461",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_462",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_463",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_464",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_465",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_466",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_467",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_468",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_469",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_470",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_471",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_472",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_473",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_474",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_475",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_476",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_477",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_478",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_479",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_480",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_481",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_482",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_483",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_484",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_485",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_486",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_487",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_488",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_489",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_490",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_491",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_492",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_493",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_494",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_495",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_496",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_497",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_498",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_499",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_500",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_501",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_502",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_503",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_504",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_505",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_506",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_507",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_508",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_509",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_510",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_511",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_512",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_513",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_514",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_515",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_516",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_517",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_518",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_519",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_520",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_521",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_522",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_523",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_524",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_525",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_526",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_527",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_529",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_530",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_531",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_532",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_533",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_534",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_535",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_536",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_537",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_538",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_539",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_540",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_541",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_542",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_543",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_544",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_545",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_546",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_547",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_548",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_549",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_550",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_551",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_552",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_553",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_554",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_555",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_556",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_557",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_558",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_559",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_560",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_561",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_562",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_563",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_564",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_565",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_566",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_567",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_568",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_569",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_570",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_571",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_572",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_573",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_574",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_575",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_576",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_577",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_578",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_579",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_580",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_581",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_582",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_583",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_584",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_585",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_586",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_587",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_588",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_589",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_590",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_591",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_592",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_593",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_594",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_595",
  "u_front.u_linebuf.g_buffer[3].u_sram.u_macro_596",
]
reason = "The ECO keeps every release 1.1 cell in its place and removes only what it must: the gates of the cones that the patched RTL replaced and the buffers and diodes left on dead nets, swept once their outputs reached no load, and the tie cells that held the SRAM test inputs, which the engine now drives (design review E2). Fill is taken out before the new cells are placed and put back after routing. The ECO's report eco_removed_cells.txt gives each removed cell with its own reason."
