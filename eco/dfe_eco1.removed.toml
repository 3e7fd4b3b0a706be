# written by flow/eco1.tcl (make eco) and copied here by make eco-removed, the released cells
# that the ECO removes
[frozen]
except = [
  "_113832_",  # dead once the changed cones were rebuilt
  "_130670_",  # dead once the changed cones were rebuilt
  "_130671_",  # dead once the changed cones were rebuilt
  "_130672_",  # dead once the changed cones were rebuilt
  "_130673_",  # dead once the changed cones were rebuilt
  "_130685_",  # dead once the changed cones were rebuilt
  "_130686_",  # dead once the changed cones were rebuilt
  "_130687_",  # dead once the changed cones were rebuilt
  "_130688_",  # dead once the changed cones were rebuilt
  "_130698_",  # dead once the changed cones were rebuilt
  "_130699_",  # dead once the changed cones were rebuilt
  "_130700_",  # dead once the changed cones were rebuilt
  "_130701_",  # dead once the changed cones were rebuilt
  "_130707_",  # dead once the changed cones were rebuilt
  "_130708_",  # dead once the changed cones were rebuilt
  "_130709_",  # dead once the changed cones were rebuilt
  "_130710_",  # dead once the changed cones were rebuilt
  "_130754_",  # dead once the changed cones were rebuilt
  "_130755_",  # dead once the changed cones were rebuilt
  "_130756_",  # dead once the changed cones were rebuilt
  "_130757_",  # dead once the changed cones were rebuilt
  "_130775_",  # dead once the changed cones were rebuilt
  "_130799_",  # dead once the changed cones were rebuilt
  "_130800_",  # dead once the changed cones were rebuilt
  "_130801_",  # dead once the changed cones were rebuilt
  "_130802_",  # dead once the changed cones were rebuilt
  "_130803_",  # dead once the changed cones were rebuilt
  "_130804_",  # dead once the changed cones were rebuilt
  "_130805_",  # dead once the changed cones were rebuilt
  "_130815_",  # dead once the changed cones were rebuilt
  "_130816_",  # dead once the changed cones were rebuilt
  "_130817_",  # dead once the changed cones were rebuilt
  "_130818_",  # dead once the changed cones were rebuilt
  "_130819_",  # dead once the changed cones were rebuilt
  "_130820_",  # dead once the changed cones were rebuilt
  "_130821_",  # dead once the changed cones were rebuilt
  "_130822_",  # dead once the changed cones were rebuilt
  "_130823_",  # dead once the changed cones were rebuilt
  "_130824_",  # dead once the changed cones were rebuilt
  "_130825_",  # dead once the changed cones were rebuilt
  "_130826_",  # dead once the changed cones were rebuilt
  "_130828_",  # dead once the changed cones were rebuilt
  "_130829_",  # dead once the changed cones were rebuilt
  "_130832_",  # dead once the changed cones were rebuilt
  "_130833_",  # dead once the changed cones were rebuilt
  "_130834_",  # dead once the changed cones were rebuilt
  "_130835_",  # dead once the changed cones were rebuilt
  "_130836_",  # dead once the changed cones were rebuilt
  "_130837_",  # dead once the changed cones were rebuilt
  "_130860_",  # dead once the changed cones were rebuilt
  "_130861_",  # dead once the changed cones were rebuilt
  "_130862_",  # dead once the changed cones were rebuilt
  "_130863_",  # dead once the changed cones were rebuilt
  "_130882_",  # dead once the changed cones were rebuilt
  "_130883_",  # dead once the changed cones were rebuilt
  "_131082_",  # dead once the changed cones were rebuilt
  "_131083_",  # dead once the changed cones were rebuilt
  "_131084_",  # dead once the changed cones were rebuilt
  "_131085_",  # dead once the changed cones were rebuilt
  "_131144_",  # dead once the changed cones were rebuilt
  "_131145_",  # dead once the changed cones were rebuilt
  "_131146_",  # dead once the changed cones were rebuilt
  "_131147_",  # dead once the changed cones were rebuilt
  "_131148_",  # dead once the changed cones were rebuilt
  "_131149_",  # dead once the changed cones were rebuilt
  "_131150_",  # dead once the changed cones were rebuilt
  "_131151_",  # dead once the changed cones were rebuilt
  "_131198_",  # dead once the changed cones were rebuilt
  "_131199_",  # dead once the changed cones were rebuilt
  "_131200_",  # dead once the changed cones were rebuilt
  "_131366_",  # dead once the changed cones were rebuilt
  "_131367_",  # dead once the changed cones were rebuilt
  "_131368_",  # dead once the changed cones were rebuilt
  "_131407_",  # dead once the changed cones were rebuilt
  "_131535_",  # dead once the changed cones were rebuilt
  "_131536_",  # dead once the changed cones were rebuilt
  "_131537_",  # dead once the changed cones were rebuilt
  "_131651_",  # dead once the changed cones were rebuilt
  "_131652_",  # dead once the changed cones were rebuilt
  "_131653_",  # dead once the changed cones were rebuilt
  "_131656_",  # dead once the changed cones were rebuilt
  "_131657_",  # dead once the changed cones were rebuilt
  "_131658_",  # dead once the changed cones were rebuilt
  "_131659_",  # dead once the changed cones were rebuilt
  "_131660_",  # dead once the changed cones were rebuilt
  "_131717_",  # dead once the changed cones were rebuilt
  "_131724_",  # dead once the changed cones were rebuilt
  "_131725_",  # dead once the changed cones were rebuilt
  "_131726_",  # dead once the changed cones were rebuilt
  "_131727_",  # dead once the changed cones were rebuilt
  "_131728_",  # dead once the changed cones were rebuilt
  "_131729_",  # dead once the changed cones were rebuilt
  "_131730_",  # dead once the changed cones were rebuilt
  "_131739_",  # dead once the changed cones were rebuilt
  "_131740_",  # dead once the changed cones were rebuilt
  "_131741_",  # dead once the changed cones were rebuilt
  "_131803_",  # dead once the changed cones were rebuilt
  "_131804_",  # dead once the changed cones were rebuilt
  "_131805_",  # dead once the changed cones were rebuilt
  "_131845_",  # dead once the changed cones were rebuilt
  "_131846_",  # dead once the changed cones were rebuilt
  "_131847_",  # dead once the changed cones were rebuilt
  "_131849_",  # dead once the changed cones were rebuilt
  "_131850_",  # dead once the changed cones were rebuilt
  "_131851_",  # dead once the changed cones were rebuilt
  "_131852_",  # dead once the changed cones were rebuilt
  "_131853_",  # dead once the changed cones were rebuilt
  "_131854_",  # dead once the changed cones were rebuilt
  "_131855_",  # dead once the changed cones were rebuilt
  "_131856_",  # dead once the changed cones were rebuilt
  "_131858_",  # dead once the changed cones were rebuilt
  "_131859_",  # dead once the changed cones were rebuilt
  "_131860_",  # dead once the changed cones were rebuilt
  "_131861_",  # dead once the changed cones were rebuilt
  "_131862_",  # dead once the changed cones were rebuilt
  "_131863_",  # dead once the changed cones were rebuilt
  "_131878_",  # dead once the changed cones were rebuilt
  "_131882_",  # dead once the changed cones were rebuilt
  "_131883_",  # dead once the changed cones were rebuilt
  "_131886_",  # dead once the changed cones were rebuilt
  "_131887_",  # dead once the changed cones were rebuilt
  "_131888_",  # dead once the changed cones were rebuilt
  "_131892_",  # dead once the changed cones were rebuilt
  "_131893_",  # dead once the changed cones were rebuilt
  "_131894_",  # dead once the changed cones were rebuilt
  "_131895_",  # dead once the changed cones were rebuilt
  "_131896_",  # dead once the changed cones were rebuilt
  "_131897_",  # dead once the changed cones were rebuilt
  "_132017_",  # dead once the changed cones were rebuilt
  "_132018_",  # dead once the changed cones were rebuilt
  "_132021_",  # dead once the changed cones were rebuilt
  "_132022_",  # dead once the changed cones were rebuilt
  "_132023_",  # dead once the changed cones were rebuilt
  "_132024_",  # dead once the changed cones were rebuilt
  "_132025_",  # dead once the changed cones were rebuilt
  "_132026_",  # dead once the changed cones were rebuilt
  "_132027_",  # dead once the changed cones were rebuilt
  "_132029_",  # dead once the changed cones were rebuilt
  "_132130_",  # dead once the changed cones were rebuilt
  "_132131_",  # dead once the changed cones were rebuilt
  "_132132_",  # dead once the changed cones were rebuilt
  "_132246_",  # dead once the changed cones were rebuilt
  "_132247_",  # dead once the changed cones were rebuilt
  "_132248_",  # dead once the changed cones were rebuilt
  "_132313_",  # dead once the changed cones were rebuilt
  "_132314_",  # dead once the changed cones were rebuilt
  "_132531_",  # dead once the changed cones were rebuilt
  "_132532_",  # dead once the changed cones were rebuilt
  "_132533_",  # dead once the changed cones were rebuilt
  "_132809_",  # dead once the changed cones were rebuilt
  "_132810_",  # dead once the changed cones were rebuilt
  "_132811_",  # dead once the changed cones were rebuilt
  "_132877_",  # dead once the changed cones were rebuilt
  "_133029_",  # dead once the changed cones were rebuilt
  "_133602_",  # dead once the changed cones were rebuilt
  "_133603_",  # dead once the changed cones were rebuilt
  "_133604_",  # dead once the changed cones were rebuilt
  "_133668_",  # dead once the changed cones were rebuilt
  "_133669_",  # dead once the changed cones were rebuilt
  "_133670_",  # dead once the changed cones were rebuilt
  "_133678_",  # dead once the changed cones were rebuilt
  "_133679_",  # dead once the changed cones were rebuilt
  "_133680_",  # dead once the changed cones were rebuilt
  "_133755_",  # dead once the changed cones were rebuilt
  "_133756_",  # dead once the changed cones were rebuilt
  "_133757_",  # dead once the changed cones were rebuilt
  "_133780_",  # dead once the changed cones were rebuilt
  "_133781_",  # dead once the changed cones were rebuilt
  "_133782_",  # dead once the changed cones were rebuilt
  "_133866_",  # dead once the changed cones were rebuilt
  "_133867_",  # dead once the changed cones were rebuilt
  "_133868_",  # dead once the changed cones were rebuilt
  "_133880_",  # dead once the changed cones were rebuilt
  "_133881_",  # dead once the changed cones were rebuilt
  "_133882_",  # dead once the changed cones were rebuilt
  "_133888_",  # dead once the changed cones were rebuilt
  "_133889_",  # dead once the changed cones were rebuilt
  "_133890_",  # dead once the changed cones were rebuilt
  "_133899_",  # dead once the changed cones were rebuilt
  "_133900_",  # dead once the changed cones were rebuilt
  "_133901_",  # dead once the changed cones were rebuilt
  "_133907_",  # dead once the changed cones were rebuilt
  "_133908_",  # dead once the changed cones were rebuilt
  "_133909_",  # dead once the changed cones were rebuilt
  "_133916_",  # dead once the changed cones were rebuilt
  "_133917_",  # dead once the changed cones were rebuilt
  "_133918_",  # dead once the changed cones were rebuilt
  "_133924_",  # dead once the changed cones were rebuilt
  "_133925_",  # dead once the changed cones were rebuilt
  "_133926_",  # dead once the changed cones were rebuilt
  "_133932_",  # dead once the changed cones were rebuilt
  "_133933_",  # dead once the changed cones were rebuilt
  "_133934_",  # dead once the changed cones were rebuilt
  "_133941_",  # dead once the changed cones were rebuilt
  "_133942_",  # dead once the changed cones were rebuilt
  "_133943_",  # dead once the changed cones were rebuilt
  "_133950_",  # dead once the changed cones were rebuilt
  "_133951_",  # dead once the changed cones were rebuilt
  "_133952_",  # dead once the changed cones were rebuilt
  "_133959_",  # dead once the changed cones were rebuilt
  "_133960_",  # dead once the changed cones were rebuilt
  "_133961_",  # dead once the changed cones were rebuilt
  "_133968_",  # dead once the changed cones were rebuilt
  "_133969_",  # dead once the changed cones were rebuilt
  "_133970_",  # dead once the changed cones were rebuilt
  "_133971_",  # dead once the changed cones were rebuilt
  "_133978_",  # dead once the changed cones were rebuilt
  "_133979_",  # dead once the changed cones were rebuilt
  "_133980_",  # dead once the changed cones were rebuilt
  "_133981_",  # dead once the changed cones were rebuilt
  "_133988_",  # dead once the changed cones were rebuilt
  "_133989_",  # dead once the changed cones were rebuilt
  "_133990_",  # dead once the changed cones were rebuilt
  "_133991_",  # dead once the changed cones were rebuilt
  "_133998_",  # dead once the changed cones were rebuilt
  "_133999_",  # dead once the changed cones were rebuilt
  "_134000_",  # dead once the changed cones were rebuilt
  "_134001_",  # dead once the changed cones were rebuilt
  "_134008_",  # dead once the changed cones were rebuilt
  "_134009_",  # dead once the changed cones were rebuilt
  "_134010_",  # dead once the changed cones were rebuilt
  "_134011_",  # dead once the changed cones were rebuilt
  "_134018_",  # dead once the changed cones were rebuilt
  "_134019_",  # dead once the changed cones were rebuilt
  "_134020_",  # dead once the changed cones were rebuilt
  "_134021_",  # dead once the changed cones were rebuilt
  "_134590_",  # dead once the changed cones were rebuilt
  "_134967_",  # dead once the changed cones were rebuilt
  "_134978_",  # dead once the changed cones were rebuilt
  "_134979_",  # dead once the changed cones were rebuilt
  "_134980_",  # dead once the changed cones were rebuilt
  "_134981_",  # dead once the changed cones were rebuilt
  "_135244_",  # dead once the changed cones were rebuilt
  "_135245_",  # dead once the changed cones were rebuilt
  "_135246_",  # dead once the changed cones were rebuilt
  "_135247_",  # dead once the changed cones were rebuilt
  "_135248_",  # dead once the changed cones were rebuilt
  "_135253_",  # dead once the changed cones were rebuilt
  "_135254_",  # dead once the changed cones were rebuilt
  "_135255_",  # dead once the changed cones were rebuilt
  "_135256_",  # dead once the changed cones were rebuilt
  "_135257_",  # dead once the changed cones were rebuilt
  "_135262_",  # dead once the changed cones were rebuilt
  "_135263_",  # dead once the changed cones were rebuilt
  "_135264_",  # dead once the changed cones were rebuilt
  "_135265_",  # dead once the changed cones were rebuilt
  "_135266_",  # dead once the changed cones were rebuilt
  "_135267_",  # dead once the changed cones were rebuilt
  "_135392_",  # dead once the changed cones were rebuilt
  "_135393_",  # dead once the changed cones were rebuilt
  "_135471_",  # dead once the changed cones were rebuilt
  "_135476_",  # dead once the changed cones were rebuilt
  "_135527_",  # dead once the changed cones were rebuilt
  "_135528_",  # dead once the changed cones were rebuilt
  "_135534_",  # dead once the changed cones were rebuilt
  "_135598_",  # dead once the changed cones were rebuilt
  "_135599_",  # dead once the changed cones were rebuilt
  "_135602_",  # dead once the changed cones were rebuilt
  "_135612_",  # dead once the changed cones were rebuilt
  "_135616_",  # dead once the changed cones were rebuilt
  "_135642_",  # dead once the changed cones were rebuilt
  "_135672_",  # dead once the changed cones were rebuilt
  "_135820_",  # dead once the changed cones were rebuilt
  "_135883_",  # dead once the changed cones were rebuilt
  "_135886_",  # dead once the changed cones were rebuilt
  "_136187_",  # dead once the changed cones were rebuilt
  "_136199_",  # dead once the changed cones were rebuilt
  "_136757_",  # dead once the changed cones were rebuilt
  "_137016_",  # dead once the changed cones were rebuilt
  "_137068_",  # dead once the changed cones were rebuilt
  "_137069_",  # dead once the changed cones were rebuilt
  "_137072_",  # dead once the changed cones were rebuilt
  "_137073_",  # dead once the changed cones were rebuilt
  "_137074_",  # dead once the changed cones were rebuilt
  "_137078_",  # dead once the changed cones were rebuilt
  "_137079_",  # dead once the changed cones were rebuilt
  "_137080_",  # dead once the changed cones were rebuilt
  "_137163_",  # dead once the changed cones were rebuilt
  "_137164_",  # dead once the changed cones were rebuilt
  "_137180_",  # dead once the changed cones were rebuilt
  "_137181_",  # dead once the changed cones were rebuilt
  "_137182_",  # dead once the changed cones were rebuilt
  "_137183_",  # dead once the changed cones were rebuilt
  "_137184_",  # dead once the changed cones were rebuilt
  "_137185_",  # dead once the changed cones were rebuilt
  "_137186_",  # dead once the changed cones were rebuilt
  "_137187_",  # dead once the changed cones were rebuilt
  "_137188_",  # dead once the changed cones were rebuilt
  "_137189_",  # dead once the changed cones were rebuilt
  "_137190_",  # dead once the changed cones were rebuilt
  "_137191_",  # dead once the changed cones were rebuilt
  "_137192_",  # dead once the changed cones were rebuilt
  "_137224_",  # dead once the changed cones were rebuilt
  "_137318_",  # dead once the changed cones were rebuilt
  "_137319_",  # dead once the changed cones were rebuilt
  "_137454_",  # dead once the changed cones were rebuilt
  "_137455_",  # dead once the changed cones were rebuilt
  "_137456_",  # dead once the changed cones were rebuilt
  "_137457_",  # dead once the changed cones were rebuilt
  "_137458_",  # dead once the changed cones were rebuilt
  "_137459_",  # dead once the changed cones were rebuilt
  "_137460_",  # dead once the changed cones were rebuilt
  "_137461_",  # dead once the changed cones were rebuilt
  "_137462_",  # dead once the changed cones were rebuilt
  "_137463_",  # dead once the changed cones were rebuilt
  "_137464_",  # dead once the changed cones were rebuilt
  "_137465_",  # dead once the changed cones were rebuilt
  "_137466_",  # dead once the changed cones were rebuilt
  "_137467_",  # dead once the changed cones were rebuilt
  "_137468_",  # dead once the changed cones were rebuilt
  "_137469_",  # dead once the changed cones were rebuilt
  "_137470_",  # dead once the changed cones were rebuilt
  "_137471_",  # dead once the changed cones were rebuilt
  "_137472_",  # dead once the changed cones were rebuilt
  "_137473_",  # dead once the changed cones were rebuilt
  "_137474_",  # dead once the changed cones were rebuilt
  "_137475_",  # dead once the changed cones were rebuilt
  "_137476_",  # dead once the changed cones were rebuilt
  "_137477_",  # dead once the changed cones were rebuilt
  "_137478_",  # dead once the changed cones were rebuilt
  "_137479_",  # dead once the changed cones were rebuilt
  "_137480_",  # dead once the changed cones were rebuilt
  "_137481_",  # dead once the changed cones were rebuilt
  "_137482_",  # dead once the changed cones were rebuilt
  "_137483_",  # dead once the changed cones were rebuilt
  "_137484_",  # dead once the changed cones were rebuilt
  "_137485_",  # dead once the changed cones were rebuilt
  "_137486_",  # dead once the changed cones were rebuilt
  "_137487_",  # dead once the changed cones were rebuilt
  "_137488_",  # dead once the changed cones were rebuilt
  "_137489_",  # dead once the changed cones were rebuilt
  "_137503_",  # dead once the changed cones were rebuilt
  "_137512_",  # dead once the changed cones were rebuilt
  "_137513_",  # dead once the changed cones were rebuilt
  "_137514_",  # dead once the changed cones were rebuilt
  "_137515_",  # dead once the changed cones were rebuilt
  "_137516_",  # dead once the changed cones were rebuilt
  "_137517_",  # dead once the changed cones were rebuilt
  "_137518_",  # dead once the changed cones were rebuilt
  "_137519_",  # dead once the changed cones were rebuilt
  "_137520_",  # dead once the changed cones were rebuilt
  "_137521_",  # dead once the changed cones were rebuilt
  "_137845_",  # dead once the changed cones were rebuilt
  "_137846_",  # dead once the changed cones were rebuilt
  "_137847_",  # dead once the changed cones were rebuilt
  "_137848_",  # dead once the changed cones were rebuilt
  "_137849_",  # dead once the changed cones were rebuilt
  "_137850_",  # dead once the changed cones were rebuilt
  "_137851_",  # dead once the changed cones were rebuilt
  "_137852_",  # dead once the changed cones were rebuilt
  "_137853_",  # dead once the changed cones were rebuilt
  "_137854_",  # dead once the changed cones were rebuilt
  "_137855_",  # dead once the changed cones were rebuilt
  "_137856_",  # dead once the changed cones were rebuilt
  "_137857_",  # dead once the changed cones were rebuilt
  "_137858_",  # dead once the changed cones were rebuilt
  "_137859_",  # dead once the changed cones were rebuilt
  "_137860_",  # dead once the changed cones were rebuilt
  "_137861_",  # dead once the changed cones were rebuilt
  "_137862_",  # dead once the changed cones were rebuilt
  "_137863_",  # dead once the changed cones were rebuilt
  "_137864_",  # dead once the changed cones were rebuilt
  "_137865_",  # dead once the changed cones were rebuilt
  "_137866_",  # dead once the changed cones were rebuilt
  "_137867_",  # dead once the changed cones were rebuilt
  "_137868_",  # dead once the changed cones were rebuilt
  "_137869_",  # dead once the changed cones were rebuilt
  "_137870_",  # dead once the changed cones were rebuilt
  "_137871_",  # dead once the changed cones were rebuilt
  "_137872_",  # dead once the changed cones were rebuilt
  "_137873_",  # dead once the changed cones were rebuilt
  "_137874_",  # dead once the changed cones were rebuilt
  "_137875_",  # dead once the changed cones were rebuilt
  "_137876_",  # dead once the changed cones were rebuilt
  "_137877_",  # dead once the changed cones were rebuilt
  "_137878_",  # dead once the changed cones were rebuilt
  "_137879_",  # dead once the changed cones were rebuilt
  "_137880_",  # dead once the changed cones were rebuilt
  "_137881_",  # dead once the changed cones were rebuilt
  "_137882_",  # dead once the changed cones were rebuilt
  "_137883_",  # dead once the changed cones were rebuilt
  "_137884_",  # dead once the changed cones were rebuilt
  "_137885_",  # dead once the changed cones were rebuilt
  "_137886_",  # dead once the changed cones were rebuilt
  "_137887_",  # dead once the changed cones were rebuilt
  "_137888_",  # dead once the changed cones were rebuilt
  "_137889_",  # dead once the changed cones were rebuilt
  "_137890_",  # dead once the changed cones were rebuilt
  "_137891_",  # dead once the changed cones were rebuilt
  "_137892_",  # dead once the changed cones were rebuilt
  "_137893_",  # dead once the changed cones were rebuilt
  "_137894_",  # dead once the changed cones were rebuilt
  "_137895_",  # dead once the changed cones were rebuilt
  "_137896_",  # dead once the changed cones were rebuilt
  "_137897_",  # dead once the changed cones were rebuilt
  "_137898_",  # dead once the changed cones were rebuilt
  "_137899_",  # dead once the changed cones were rebuilt
  "_137900_",  # dead once the changed cones were rebuilt
  "_137950_",  # dead once the changed cones were rebuilt
  "_137951_",  # dead once the changed cones were rebuilt
  "_137952_",  # dead once the changed cones were rebuilt
  "_137953_",  # dead once the changed cones were rebuilt
  "_137954_",  # dead once the changed cones were rebuilt
  "_137955_",  # dead once the changed cones were rebuilt
  "_137956_",  # dead once the changed cones were rebuilt
  "_137957_",  # dead once the changed cones were rebuilt
  "_138251_",  # dead once the changed cones were rebuilt
  "_138252_",  # dead once the changed cones were rebuilt
  "_138253_",  # dead once the changed cones were rebuilt
  "_138254_",  # dead once the changed cones were rebuilt
  "_138515_",  # dead once the changed cones were rebuilt
  "_138522_",  # dead once the changed cones were rebuilt
  "_138625_",  # dead once the changed cones were rebuilt
  "_138626_",  # dead once the changed cones were rebuilt
  "_138627_",  # dead once the changed cones were rebuilt
  "_138823_",  # dead once the changed cones were rebuilt
  "_138899_",  # dead once the changed cones were rebuilt
  "_138900_",  # dead once the changed cones were rebuilt
  "_138943_",  # dead once the changed cones were rebuilt
  "_138997_",  # dead once the changed cones were rebuilt
  "_138998_",  # dead once the changed cones were rebuilt
  "_138999_",  # dead once the changed cones were rebuilt
  "_139000_",  # dead once the changed cones were rebuilt
  "_139001_",  # dead once the changed cones were rebuilt
  "_139002_",  # dead once the changed cones were rebuilt
  "_139003_",  # dead once the changed cones were rebuilt
  "_139004_",  # dead once the changed cones were rebuilt
  "_139005_",  # dead once the changed cones were rebuilt
  "_139006_",  # dead once the changed cones were rebuilt
  "_139007_",  # dead once the changed cones were rebuilt
  "_139008_",  # dead once the changed cones were rebuilt
  "_139009_",  # dead once the changed cones were rebuilt
  "_139010_",  # dead once the changed cones were rebuilt
  "_139011_",  # dead once the changed cones were rebuilt
  "_139012_",  # dead once the changed cones were rebuilt
  "_139013_",  # dead once the changed cones were rebuilt
  "_139014_",  # dead once the changed cones were rebuilt
  "_139015_",  # dead once the changed cones were rebuilt
  "_139016_",  # dead once the changed cones were rebuilt
  "_139030_",  # dead once the changed cones were rebuilt
  "_139031_",  # dead once the changed cones were rebuilt
  "_139032_",  # dead once the changed cones were rebuilt
  "_139033_",  # dead once the changed cones were rebuilt
  "_139034_",  # dead once the changed cones were rebuilt
  "_139035_",  # dead once the changed cones were rebuilt
  "_139036_",  # dead once the changed cones were rebuilt
  "_139037_",  # dead once the changed cones were rebuilt
  "_139038_",  # dead once the changed cones were rebuilt
  "_139039_",  # dead once the changed cones were rebuilt
  "_139040_",  # dead once the changed cones were rebuilt
  "_139041_",  # dead once the changed cones were rebuilt
  "_139042_",  # dead once the changed cones were rebuilt
  "_139043_",  # dead once the changed cones were rebuilt
  "_139044_",  # dead once the changed cones were rebuilt
  "_139045_",  # dead once the changed cones were rebuilt
  "_139046_",  # dead once the changed cones were rebuilt
  "_139047_",  # dead once the changed cones were rebuilt
  "_139048_",  # dead once the changed cones were rebuilt
  "_139049_",  # dead once the changed cones were rebuilt
  "_139050_",  # dead once the changed cones were rebuilt
  "_139051_",  # dead once the changed cones were rebuilt
  "_139095_",  # dead once the changed cones were rebuilt
  "_139096_",  # dead once the changed cones were rebuilt
  "_139097_",  # dead once the changed cones were rebuilt
  "_139098_",  # dead once the changed cones were rebuilt
  "_139099_",  # dead once the changed cones were rebuilt
  "_139100_",  # dead once the changed cones were rebuilt
  "_139293_",  # dead once the changed cones were rebuilt
  "_139294_",  # dead once the changed cones were rebuilt
  "_139295_",  # dead once the changed cones were rebuilt
  "_139296_",  # dead once the changed cones were rebuilt
  "_139372_",  # dead once the changed cones were rebuilt
  "_139373_",  # dead once the changed cones were rebuilt
  "_139374_",  # dead once the changed cones were rebuilt
  "_139375_",  # dead once the changed cones were rebuilt
  "_139376_",  # dead once the changed cones were rebuilt
  "_139377_",  # dead once the changed cones were rebuilt
  "_139378_",  # dead once the changed cones were rebuilt
  "_139379_",  # dead once the changed cones were rebuilt
  "_139380_",  # dead once the changed cones were rebuilt
  "_139381_",  # dead once the changed cones were rebuilt
  "_139382_",  # dead once the changed cones were rebuilt
  "_139383_",  # dead once the changed cones were rebuilt
  "_139384_",  # dead once the changed cones were rebuilt
  "_139385_",  # dead once the changed cones were rebuilt
  "_139386_",  # dead once the changed cones were rebuilt
  "_139387_",  # dead once the changed cones were rebuilt
  "_139388_",  # dead once the changed cones were rebuilt
  "_139389_",  # dead once the changed cones were rebuilt
  "_139390_",  # dead once the changed cones were rebuilt
  "_139391_",  # dead once the changed cones were rebuilt
  "_139392_",  # dead once the changed cones were rebuilt
  "_139393_",  # dead once the changed cones were rebuilt
  "_139394_",  # dead once the changed cones were rebuilt
  "_139395_",  # dead once the changed cones were rebuilt
  "_139472_",  # dead once the changed cones were rebuilt
  "_139473_",  # dead once the changed cones were rebuilt
  "_139474_",  # dead once the changed cones were rebuilt
  "_139475_",  # dead once the changed cones were rebuilt
  "_139476_",  # dead once the changed cones were rebuilt
  "_139518_",  # dead once the changed cones were rebuilt
  "_139519_",  # dead once the changed cones were rebuilt
  "_139520_",  # dead once the changed cones were rebuilt
  "_139521_",  # dead once the changed cones were rebuilt
  "_139522_",  # dead once the changed cones were rebuilt
  "_139523_",  # dead once the changed cones were rebuilt
  "_139525_",  # dead once the changed cones were rebuilt
  "_139526_",  # dead once the changed cones were rebuilt
  "_139527_",  # dead once the changed cones were rebuilt
  "_139528_",  # dead once the changed cones were rebuilt
  "_139634_",  # dead once the changed cones were rebuilt
  "_139635_",  # dead once the changed cones were rebuilt
  "_139707_",  # dead once the changed cones were rebuilt
  "_139708_",  # dead once the changed cones were rebuilt
  "_139709_",  # dead once the changed cones were rebuilt
  "_139710_",  # dead once the changed cones were rebuilt
  "_139711_",  # dead once the changed cones were rebuilt
  "_139712_",  # dead once the changed cones were rebuilt
  "_139832_",  # dead once the changed cones were rebuilt
  "_139833_",  # dead once the changed cones were rebuilt
  "_139834_",  # dead once the changed cones were rebuilt
  "_139835_",  # dead once the changed cones were rebuilt
  "_139942_",  # dead once the changed cones were rebuilt
  "_139945_",  # dead once the changed cones were rebuilt
  "_139957_",  # dead once the changed cones were rebuilt
  "_139983_",  # dead once the changed cones were rebuilt
  "_139984_",  # dead once the changed cones were rebuilt
  "_139985_",  # dead once the changed cones were rebuilt
  "_139990_",  # dead once the changed cones were rebuilt
  "_139991_",  # dead once the changed cones were rebuilt
  "_139992_",  # dead once the changed cones were rebuilt
  "_140003_",  # dead once the changed cones were rebuilt
  "_140028_",  # dead once the changed cones were rebuilt
  "_140029_",  # dead once the changed cones were rebuilt
  "_140050_",  # dead once the changed cones were rebuilt
  "_140051_",  # dead once the changed cones were rebuilt
  "_140072_",  # dead once the changed cones were rebuilt
  "_140081_",  # dead once the changed cones were rebuilt
  "_140102_",  # dead once the changed cones were rebuilt
  "_140103_",  # dead once the changed cones were rebuilt
  "_140124_",  # dead once the changed cones were rebuilt
  "_140125_",  # dead once the changed cones were rebuilt
  "_140132_",  # dead once the changed cones were rebuilt
  "_140133_",  # dead once the changed cones were rebuilt
  "_140138_",  # dead once the changed cones were rebuilt
  "_140141_",  # dead once the changed cones were rebuilt
  "_140144_",  # dead once the changed cones were rebuilt
  "u_lockstep.compare_test_q$_SDFF_PP0_",  # register removed by the change
  "u_lockstep.env_fail_q$_SDFF_PP0_",  # register removed by the change
  "u_lockstep.test_fail_q$_SDFF_PP0_",  # register removed by the change
  "rebuffer262",  # dead once the changed cones were rebuilt
  "rebuffer464",  # dead once the changed cones were rebuilt
  "rebuffer467",  # dead once the changed cones were rebuilt
  "rebuffer554",  # dead once the changed cones were rebuilt
  "rebuffer1854",  # dead once the changed cones were rebuilt
  "rebuffer1855",  # dead once the changed cones were rebuilt
  "rebuffer1856",  # dead once the changed cones were rebuilt
  "rebuffer2690",  # dead once the changed cones were rebuilt
  "rebuffer2814",  # dead once the changed cones were rebuilt
  "rebuffer4979",  # dead once the changed cones were rebuilt
  "rebuffer5053",  # dead once the changed cones were rebuilt
  "rebuffer5054",  # dead once the changed cones were rebuilt
  "rebuffer5142",  # dead once the changed cones were rebuilt
  "rebuffer5557",  # dead once the changed cones were rebuilt
  "rebuffer5558",  # dead once the changed cones were rebuilt
  "load_slew7358",  # dead once the changed cones were rebuilt
  "load_slew7379",  # dead once the changed cones were rebuilt
  "load_slew7384",  # dead once the changed cones were rebuilt
  "load_slew7463",  # dead once the changed cones were rebuilt
  "hold12504",  # dead once the changed cones were rebuilt
  "hold12666",  # dead once the changed cones were rebuilt
  "hold12722",  # dead once the changed cones were rebuilt
  "hold12738",  # dead once the changed cones were rebuilt
  "hold12756",  # dead once the changed cones were rebuilt
  "hold12758",  # dead once the changed cones were rebuilt
  "hold12795",  # dead once the changed cones were rebuilt
  "hold12799",  # dead once the changed cones were rebuilt
  "hold12805",  # dead once the changed cones were rebuilt
  "hold12824",  # dead once the changed cones were rebuilt
  "hold12871",  # dead once the changed cones were rebuilt
  "hold12888",  # dead once the changed cones were rebuilt
  "hold12937",  # dead once the changed cones were rebuilt
  "hold12967",  # dead once the changed cones were rebuilt
  "hold12988",  # dead once the changed cones were rebuilt
  "hold13021",  # dead once the changed cones were rebuilt
  "hold13081",  # dead once the changed cones were rebuilt
  "hold13089",  # dead once the changed cones were rebuilt
  "hold13146",  # dead once the changed cones were rebuilt
  "hold13148",  # dead once the changed cones were rebuilt
  "hold13193",  # dead once the changed cones were rebuilt
  "hold13403",  # dead once the changed cones were rebuilt
  "hold13528",  # dead once the changed cones were rebuilt
  "hold13796",  # dead once the changed cones were rebuilt
  "load_slew13881",  # dead once the changed cones were rebuilt
  "load_slew13882",  # dead once the changed cones were rebuilt
  "load_slew13914",  # dead once the changed cones were rebuilt
  "load_slew13961",  # dead once the changed cones were rebuilt
  "load_slew13964",  # dead once the changed cones were rebuilt
  "load_slew13996",  # dead once the changed cones were rebuilt
  "load_slew13999",  # dead once the changed cones were rebuilt
  "hold14390",  # dead once the changed cones were rebuilt
  "hold14475",  # dead once the changed cones were rebuilt
  "hold14483",  # dead once the changed cones were rebuilt
  "hold14484",  # dead once the changed cones were rebuilt
  "hold14493",  # dead once the changed cones were rebuilt
  "hold14495",  # dead once the changed cones were rebuilt
  "hold14500",  # dead once the changed cones were rebuilt
  "hold14714",  # dead once the changed cones were rebuilt
  "hold14716",  # dead once the changed cones were rebuilt
  "hold14734",  # dead once the changed cones were rebuilt
  "hold14750",  # dead once the changed cones were rebuilt
  "hold14769",  # dead once the changed cones were rebuilt
  "hold14770",  # dead once the changed cones were rebuilt
  "hold14931",  # dead once the changed cones were rebuilt
  "hold15049",  # dead once the changed cones were rebuilt
  "hold15087",  # dead once the changed cones were rebuilt
  "hold15103",  # dead once the changed cones were rebuilt
  "hold15117",  # dead once the changed cones were rebuilt
  "hold15160",  # dead once the changed cones were rebuilt
]
