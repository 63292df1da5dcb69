# written by flow/functional_eco.tcl
[frozen]
except = [
    "u_apb_regs.base_locked$_SDFFE_PP0P_",
    "u_apb_regs.carve_base_written$_DFFE_PP_",
    "u_apb_regs.cfg_enable$_SDFF_PP0_",
    "u_apb_regs.slice_enable$_SDFFE_PP0P_",
    "_073016_",
    "_073481_",
    "_073482_",
    "_073483_",
    "_073484_",
    "_073485_",
    "_073486_",
    "_071716_",
    "_073487_",
    "_073488_",
    "_073489_",
    "_071596_",
    "_073490_",
    "_073491_",
    "_073492_",
    "_073493_",
    "_073494_",
    "_073495_",
    "_071597_",
    "_071598_",
    "_073017_",
    "_071599_",
    "_073478_",
    "_073479_",
    "_071600_",
    "_073480_",
    "_077139_",
    "_077121_",
    "_077109_",
    "_077094_",
    "_064369_",
    "_077073_",
    "_077074_",
    "_104037_",
    "_103974_",
    "_104149_",
    "_104151_",
    "_105430_",
    "_099443_",
    "_099463_",
    "_102862_",
    "rebuffer14654",
    "rebuffer18022",
    "rebuffer18002",
    "rebuffer18028",
    "rebuffer18032",
    "rebuffer18004",
    "rebuffer26610",
    "rebuffer18010",
    "_077137_",
    "_077138_",
    "_077120_",
    "_077107_",
    "_077108_",
    "_071651_",
    "_064368_",
    "_071553_",
    "_071555_",
    "_071558_",
    "_104036_",
    "_103973_",
    "_104148_",
    "_104150_",
    "_105429_",
    "_099462_",
    "_102861_",
    "rebuffer18001",
    "rebuffer18003",
    "_077136_",
    "_077119_",
    "_071648_",
    "_071649_",
    "_071650_",
    "_071564_",
    "rebuffer17820",
    "_064367_",
    "_064365_",
    "_064366_",
    "_071552_",
    "_071556_",
    "_071557_",
    "rebuffer27203",
    "_103972_",
    "_104147_",
    "_103960_",
    "_104138_",
    "_079093_",
    "_099461_",
    "_099458_",
    "rebuffer29042",
    "_077101_",
    "_071550_",
    "_071559_",
    "_064304_",
    "_071551_",
    "_071554_",
    "rebuffer27202",
    "_103968_",
    "_073264_",
    "_103958_",
    "_103959_",
    "_079092_",
    "_099460_",
    "rebuffer25809",
    "_099440_",
    "_099457_",
    "_064613_",
    "_071549_",
    "_064404_",
    "_103872_",
    "_103967_",
    "_103957_",
    "_073261_",
    "_073210_",
    "_079091_",
    "remap32016",
    "_099459_",
    "rebuffer25810",
    "rebuffer25384",
    "_099438_",
    "_099456_",
    "_071548_",
    "_102661_",
    "_073257_",
    "_103966_",
    "_073256_",
    "remap31269",
    "_073176_",
    "_073209_",
    "_073191_",
    "_073200_",
    "_073205_",
    "_079082_",
    "_073253_",
    "_068477_",
    "rebuffer25387",
    "rebuffer25525",
    "_099453_",
    "rebuffer25383",
    "rebuffer25524",
    "rebuffer25322",
    "_099450_",
    "_102660_",
    "_083695_",
    "_068562_",
    "_073255_",
    "_073249_",
    "_073181_",
    "remap31268",
    "_073156_",
    "_073171_",
    "_073166_",
    "_073161_",
    "_073175_",
    "_073208_",
    "_068472_",
    "_073206_",
    "_073207_",
    "_073184_",
    "_073186_",
    "_073188_",
    "_073189_",
    "_073190_",
    "_073193_",
    "_073195_",
    "_073197_",
    "_073198_",
    "_073199_",
    "_073201_",
    "_073202_",
    "_073203_",
    "_073204_",
    "_068483_",
    "_079081_",
    "_068480_",
    "_068484_",
    "_068485_",
    "_068512_",
    "_068478_",
    "_073211_",
    "_068479_",
    "_068473_",
    "_068474_",
    "_068475_",
    "_068476_",
    "_099449_",
    "_099454_",
    "_099451_",
    "rebuffer25326",
    "rebuffer25523",
    "rebuffer25321",
    "_098078_",
    "_068561_",
    "_068324_",
    "_068319_",
    "_068329_",
    "_073247_",
    "_073118_",
    "_068466_",
    "_068511_",
    "_073178_",
    "_068464_",
    "_068463_",
    "_073180_",
    "_068471_",
    "_073149_",
    "_073151_",
    "_073155_",
    "_073153_",
    "_073152_",
    "_073167_",
    "_073168_",
    "_073169_",
    "_073170_",
    "_073162_",
    "_073163_",
    "_073164_",
    "_073165_",
    "_073157_",
    "_073158_",
    "_073159_",
    "_073160_",
    "_073174_",
    "_068462_",
    "_073172_",
    "_073173_",
    "rebuffer6783",
    "_073183_",
    "_073185_",
    "_073187_",
    "_073192_",
    "_073194_",
    "_073196_",
    "_068482_",
    "_073658_",
    "_094053_",
    "rebuffer25224",
    "rebuffer25324",
    "_094052_",
    "_099448_",
    "_099415_",
    "rebuffer25009",
    "rebuffer25325",
    "_099444_",
    "_099414_",
    "_068331_",
    "_068560_",
    "_068559_",
    "_068332_",
    "_068333_",
    "_068320_",
    "_068321_",
    "_068322_",
    "_068323_",
    "_068314_",
    "_068316_",
    "_068318_",
    "_068312_",
    "_068311_",
    "_068325_",
    "_068326_",
    "_068327_",
    "_068328_",
    "_068338_",
    "_068508_",
    "_068564_",
    "_068339_",
    "_068340_",
    "_068447_",
    "_073117_",
    "_068341_",
    "_068448_",
    "_068449_",
    "_068465_",
    "_068510_",
    "_073177_",
    "_073179_",
    "_068467_",
    "_068468_",
    "_068469_",
    "_068470_",
    "_073148_",
    "_073150_",
    "_073154_",
    "rebuffer6760",
    "_068481_",
    "_094051_",
    "rebuffer25223",
    "rebuffer25323",
    "_099447_",
    "rebuffer25008",
    "_099452_",
    "rebuffer25320",
    "rebuffer25125",
    "rebuffer25128",
    "rebuffer25123",
    "rebuffer25126",
    "_094147_",
    "_068330_",
    "_068297_",
    "rebuffer29745",
    "_068558_",
    "_068313_",
    "_068315_",
    "_068317_",
    "_068337_",
    "_068507_",
    "_068563_",
    "_068446_",
    "_068298_",
    "rebuffer6819",
    "rebuffer26773",
    "rebuffer24986",
    "rebuffer24984",
    "rebuffer24851",
    "_099437_",
    "rebuffer24987",
    "rebuffer24694",
    "rebuffer24989",
    "_094050_",
    "_099336_",
    "_094157_",
    "rebuffer25319",
    "rebuffer25124",
    "rebuffer25127",
    "rebuffer25122",
    "_099335_",
    "_094146_",
    "rebuffer24985",
    "rebuffer24850",
    "rebuffer25220",
    "_093805_",
    "rebuffer25222",
    "rebuffer24988",
    "_094049_",
    "_094156_",
    "_099413_",
    "_099439_",
    "rebuffer24676",
    "rebuffer24877",
    "_093794_",
    "rebuffer24155",
    "rebuffer24154",
    "rebuffer24302",
    "_093804_",
    "rebuffer25219",
    "rebuffer25221",
    "rebuffer24156",
    "rebuffer24161",
    "rebuffer24642",
    "rebuffer24415",
    "rebuffer24417",
    "rebuffer24651",
    "_094155_",
    "_099255_",
    "rebuffer25102",
    "rebuffer24878",
    "_096993_",
    "rebuffer24679",
    "rebuffer24403",
    "rebuffer24405",
    "rebuffer24569",
    "_099332_",
    "_099334_",
    "_094154_",
    "_099254_",
    "rebuffer25101",
    "rebuffer24678",
    "rebuffer24402",
    "rebuffer24404",
    "rebuffer24568",
    "rebuffer24863",
    "_093795_",
    "rebuffer25005",
    "rebuffer24865",
    "_096932_",
    "rebuffer25007",
    "rebuffer24648",
    "rebuffer24855",
    "rebuffer24650",
    "_094048_",
    "_093798_",
    "_093803_",
    "_083337_",
    "rebuffer24862",
    "_093793_",
    "rebuffer25004",
    "rebuffer24864",
    "_096931_",
    "rebuffer25006",
    "rebuffer24647",
    "rebuffer24854",
    "rebuffer24649",
    "rebuffer24853",
    "rebuffer24412",
    "rebuffer24407",
    "_096794_",
    "_099256_",
    "_096825_",
    "_099333_",
    "_094127_",
    "_094153_",
    "_094145_",
    "rebuffer24852",
    "rebuffer24411",
    "rebuffer24406",
    "rebuffer24089",
    "_088033_",
    "_093809_",
    "_094047_",
    "_093808_",
    "u_apb_regs.cfg_carve_base[0]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[0]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[10]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[10]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[11]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[11]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[12]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[12]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[13]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[13]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[14]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[14]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[15]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[15]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[16]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[16]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[17]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[17]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[18]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[18]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[19]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[19]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[1]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[1]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[20]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[20]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[21]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[21]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[22]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[22]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[23]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[23]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[24]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[24]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[25]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[25]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[2]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[2]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[3]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[3]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[4]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[4]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[5]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[5]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[6]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[6]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[7]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[7]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[8]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[8]$_SDFF_PP0_",
    "u_apb_regs.cfg_carve_base[9]$_SDFFE_PP0P_",
    "u_apb_regs.cfg_carve_base[9]$_SDFF_PP0_",
]
