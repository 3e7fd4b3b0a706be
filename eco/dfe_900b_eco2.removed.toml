# written by flow/eco1.tcl (make eco2) and copied here by make eco2-removed, the released cells
# that the ECO removes
[frozen]
except = [
  "_078823_",  # dead once the changed cones were rebuilt
  "_078824_",  # dead once the changed cones were rebuilt
  "_078825_",  # dead once the changed cones were rebuilt
  "_078828_",  # dead once the changed cones were rebuilt
  "_078831_",  # dead once the changed cones were rebuilt
  "_078832_",  # dead once the changed cones were rebuilt
  "_078833_",  # dead once the changed cones were rebuilt
  "_078835_",  # dead once the changed cones were rebuilt
  "_078837_",  # dead once the changed cones were rebuilt
  "_078838_",  # dead once the changed cones were rebuilt
  "_078839_",  # dead once the changed cones were rebuilt
  "_078840_",  # dead once the changed cones were rebuilt
  "_078841_",  # dead once the changed cones were rebuilt
  "_078884_",  # dead once the changed cones were rebuilt
  "_089907_",  # dead once the changed cones were rebuilt
  "_093760_",  # dead once the changed cones were rebuilt
  "_093762_",  # dead once the changed cones were rebuilt
  "_093763_",  # dead once the changed cones were rebuilt
  "_093764_",  # dead once the changed cones were rebuilt
  "_093771_",  # dead once the changed cones were rebuilt
  "_093774_",  # dead once the changed cones were rebuilt
  "_093775_",  # dead once the changed cones were rebuilt
  "_093776_",  # dead once the changed cones were rebuilt
  "_093788_",  # dead once the changed cones were rebuilt
  "_093828_",  # dead once the changed cones were rebuilt
  "_093829_",  # dead once the changed cones were rebuilt
  "_099159_",  # dead once the changed cones were rebuilt
  "_099160_",  # dead once the changed cones were rebuilt
  "_099161_",  # dead once the changed cones were rebuilt
  "_099162_",  # dead once the changed cones were rebuilt
  "_099510_",  # dead once the changed cones were rebuilt
  "_105080_",  # dead once the changed cones were rebuilt
  "_109504_",  # dead once the changed cones were rebuilt
  "_109505_",  # dead once the changed cones were rebuilt
  "_109517_",  # dead once the changed cones were rebuilt
  "_109518_",  # dead once the changed cones were rebuilt
  "_109519_",  # dead once the changed cones were rebuilt
  "_109540_",  # dead once the changed cones were rebuilt
  "_109541_",  # dead once the changed cones were rebuilt
  "_109555_",  # dead once the changed cones were rebuilt
  "_111137_",  # dead once the changed cones were rebuilt
  "_123630_",  # dead once the changed cones were rebuilt
  "_123671_",  # dead once the changed cones were rebuilt
  "_123676_",  # dead once the changed cones were rebuilt
  "_123681_",  # dead once the changed cones were rebuilt
  "_123690_",  # dead once the changed cones were rebuilt
  "_123691_",  # dead once the changed cones were rebuilt
  "_123696_",  # dead once the changed cones were rebuilt
  "_123703_",  # dead once the changed cones were rebuilt
  "_123715_",  # dead once the changed cones were rebuilt
  "_123720_",  # dead once the changed cones were rebuilt
  "_123725_",  # dead once the changed cones were rebuilt
  "_123730_",  # dead once the changed cones were rebuilt
  "_123750_",  # dead once the changed cones were rebuilt
  "_123759_",  # dead once the changed cones were rebuilt
  "_123778_",  # dead once the changed cones were rebuilt
  "_123806_",  # dead once the changed cones were rebuilt
  "_123815_",  # dead once the changed cones were rebuilt
  "_123820_",  # dead once the changed cones were rebuilt
  "_123821_",  # dead once the changed cones were rebuilt
  "_123825_",  # dead once the changed cones were rebuilt
  "_123842_",  # dead once the changed cones were rebuilt
  "_123843_",  # dead once the changed cones were rebuilt
  "_123907_",  # dead once the changed cones were rebuilt
  "_123921_",  # dead once the changed cones were rebuilt
  "_123943_",  # dead once the changed cones were rebuilt
  "_123947_",  # dead once the changed cones were rebuilt
  "_123966_",  # dead once the changed cones were rebuilt
  "_123967_",  # dead once the changed cones were rebuilt
  "_123973_",  # dead once the changed cones were rebuilt
  "_123974_",  # dead once the changed cones were rebuilt
  "_123975_",  # dead once the changed cones were rebuilt
  "_123983_",  # dead once the changed cones were rebuilt
  "_123984_",  # dead once the changed cones were rebuilt
  "_123985_",  # dead once the changed cones were rebuilt
  "_123986_",  # dead once the changed cones were rebuilt
  "_123987_",  # dead once the changed cones were rebuilt
  "_123988_",  # dead once the changed cones were rebuilt
  "_123995_",  # dead once the changed cones were rebuilt
  "_123996_",  # dead once the changed cones were rebuilt
  "_124005_",  # dead once the changed cones were rebuilt
  "_124006_",  # dead once the changed cones were rebuilt
  "_124015_",  # dead once the changed cones were rebuilt
  "_124016_",  # dead once the changed cones were rebuilt
  "_124017_",  # dead once the changed cones were rebuilt
  "_124018_",  # dead once the changed cones were rebuilt
  "_124019_",  # dead once the changed cones were rebuilt
  "_124060_",  # dead once the changed cones were rebuilt
  "_124061_",  # dead once the changed cones were rebuilt
  "_124070_",  # dead once the changed cones were rebuilt
  "_124072_",  # dead once the changed cones were rebuilt
  "_124076_",  # dead once the changed cones were rebuilt
  "_124077_",  # dead once the changed cones were rebuilt
  "_124078_",  # dead once the changed cones were rebuilt
  "_124079_",  # dead once the changed cones were rebuilt
  "_124080_",  # dead once the changed cones were rebuilt
  "_124127_",  # dead once the changed cones were rebuilt
  "_124471_",  # dead once the changed cones were rebuilt
  "_124516_",  # dead once the changed cones were rebuilt
  "_124563_",  # dead once the changed cones were rebuilt
  "_124720_",  # dead once the changed cones were rebuilt
  "_124734_",  # dead once the changed cones were rebuilt
  "_124743_",  # dead once the changed cones were rebuilt
  "_124996_",  # dead once the changed cones were rebuilt
  "_124999_",  # dead once the changed cones were rebuilt
  "_125000_",  # dead once the changed cones were rebuilt
  "_125001_",  # dead once the changed cones were rebuilt
  "_125006_",  # dead once the changed cones were rebuilt
  "_125011_",  # dead once the changed cones were rebuilt
  "_125016_",  # dead once the changed cones were rebuilt
  "_125017_",  # dead once the changed cones were rebuilt
  "_125020_",  # dead once the changed cones were rebuilt
  "_125029_",  # dead once the changed cones were rebuilt
  "_125030_",  # dead once the changed cones were rebuilt
  "_125031_",  # dead once the changed cones were rebuilt
  "_125032_",  # dead once the changed cones were rebuilt
  "_125033_",  # dead once the changed cones were rebuilt
  "_125113_",  # dead once the changed cones were rebuilt
  "_125234_",  # dead once the changed cones were rebuilt
  "_125236_",  # dead once the changed cones were rebuilt
  "_125262_",  # dead once the changed cones were rebuilt
  "_125302_",  # dead once the changed cones were rebuilt
  "_125348_",  # dead once the changed cones were rebuilt
  "_125349_",  # dead once the changed cones were rebuilt
  "_125350_",  # dead once the changed cones were rebuilt
  "_125568_",  # dead once the changed cones were rebuilt
  "_125573_",  # dead once the changed cones were rebuilt
  "_125577_",  # dead once the changed cones were rebuilt
  "_125582_",  # dead once the changed cones were rebuilt
  "_125583_",  # dead once the changed cones were rebuilt
  "_125584_",  # dead once the changed cones were rebuilt
  "_125667_",  # dead once the changed cones were rebuilt
  "_125690_",  # dead once the changed cones were rebuilt
  "_125691_",  # dead once the changed cones were rebuilt
  "_125696_",  # dead once the changed cones were rebuilt
  "_125709_",  # dead once the changed cones were rebuilt
  "_125714_",  # dead once the changed cones were rebuilt
  "_125748_",  # dead once the changed cones were rebuilt
  "_125755_",  # dead once the changed cones were rebuilt
  "_125756_",  # dead once the changed cones were rebuilt
  "_125834_",  # dead once the changed cones were rebuilt
  "_125835_",  # dead once the changed cones were rebuilt
  "_125856_",  # dead once the changed cones were rebuilt
  "_125857_",  # dead once the changed cones were rebuilt
  "_125917_",  # dead once the changed cones were rebuilt
  "_125942_",  # dead once the changed cones were rebuilt
  "_125966_",  # dead once the changed cones were rebuilt
  "_125971_",  # dead once the changed cones were rebuilt
  "_125988_",  # dead once the changed cones were rebuilt
  "_126016_",  # dead once the changed cones were rebuilt
  "_126044_",  # dead once the changed cones were rebuilt
  "_126069_",  # dead once the changed cones were rebuilt
  "_126120_",  # dead once the changed cones were rebuilt
  "_126125_",  # dead once the changed cones were rebuilt
  "_126193_",  # dead once the changed cones were rebuilt
  "_126247_",  # dead once the changed cones were rebuilt
  "_126264_",  # dead once the changed cones were rebuilt
  "_126271_",  # dead once the changed cones were rebuilt
  "_126282_",  # dead once the changed cones were rebuilt
  "_126380_",  # dead once the changed cones were rebuilt
  "_126396_",  # dead once the changed cones were rebuilt
  "_126405_",  # dead once the changed cones were rebuilt
  "_126418_",  # dead once the changed cones were rebuilt
  "_126435_",  # dead once the changed cones were rebuilt
  "_126558_",  # dead once the changed cones were rebuilt
  "_126576_",  # dead once the changed cones were rebuilt
  "_126586_",  # dead once the changed cones were rebuilt
  "_126600_",  # dead once the changed cones were rebuilt
  "_126601_",  # dead once the changed cones were rebuilt
  "_126602_",  # dead once the changed cones were rebuilt
  "_126733_",  # dead once the changed cones were rebuilt
  "_126790_",  # dead once the changed cones were rebuilt
  "_126791_",  # dead once the changed cones were rebuilt
  "_126792_",  # dead once the changed cones were rebuilt
  "_126793_",  # dead once the changed cones were rebuilt
  "_126794_",  # dead once the changed cones were rebuilt
  "_126795_",  # dead once the changed cones were rebuilt
  "_126796_",  # dead once the changed cones were rebuilt
  "_126846_",  # dead once the changed cones were rebuilt
  "_126881_",  # dead once the changed cones were rebuilt
  "_126917_",  # dead once the changed cones were rebuilt
  "_127050_",  # dead once the changed cones were rebuilt
  "_127201_",  # dead once the changed cones were rebuilt
  "_127217_",  # dead once the changed cones were rebuilt
  "_127218_",  # dead once the changed cones were rebuilt
  "_127219_",  # dead once the changed cones were rebuilt
  "_127220_",  # dead once the changed cones were rebuilt
  "_127221_",  # dead once the changed cones were rebuilt
  "_127222_",  # dead once the changed cones were rebuilt
  "_127223_",  # dead once the changed cones were rebuilt
  "_127224_",  # dead once the changed cones were rebuilt
  "_127225_",  # dead once the changed cones were rebuilt
  "_127226_",  # dead once the changed cones were rebuilt
  "_127227_",  # dead once the changed cones were rebuilt
  "_127228_",  # dead once the changed cones were rebuilt
  "_127229_",  # dead once the changed cones were rebuilt
  "_127230_",  # dead once the changed cones were rebuilt
  "_127231_",  # dead once the changed cones were rebuilt
  "_127232_",  # dead once the changed cones were rebuilt
  "_127233_",  # dead once the changed cones were rebuilt
  "_127234_",  # dead once the changed cones were rebuilt
  "_127235_",  # dead once the changed cones were rebuilt
  "_127236_",  # dead once the changed cones were rebuilt
  "_127237_",  # dead once the changed cones were rebuilt
  "_127238_",  # dead once the changed cones were rebuilt
  "_127239_",  # dead once the changed cones were rebuilt
  "_127302_",  # dead once the changed cones were rebuilt
  "_127351_",  # dead once the changed cones were rebuilt
  "_127482_",  # dead once the changed cones were rebuilt
  "_127483_",  # dead once the changed cones were rebuilt
  "_127484_",  # dead once the changed cones were rebuilt
  "_127491_",  # dead once the changed cones were rebuilt
  "_127752_",  # dead once the changed cones were rebuilt
  "_127780_",  # dead once the changed cones were rebuilt
  "_127822_",  # dead once the changed cones were rebuilt
  "_128131_",  # dead once the changed cones were rebuilt
  "_128173_",  # dead once the changed cones were rebuilt
  "_128223_",  # dead once the changed cones were rebuilt
  "_128309_",  # dead once the changed cones were rebuilt
  "_128392_",  # dead once the changed cones were rebuilt
  "_128394_",  # dead once the changed cones were rebuilt
  "_128395_",  # dead once the changed cones were rebuilt
  "_128396_",  # dead once the changed cones were rebuilt
  "_128531_",  # dead once the changed cones were rebuilt
  "_128532_",  # dead once the changed cones were rebuilt
  "_128533_",  # dead once the changed cones were rebuilt
  "_128534_",  # dead once the changed cones were rebuilt
  "_128535_",  # dead once the changed cones were rebuilt
  "_128560_",  # dead once the changed cones were rebuilt
  "_128566_",  # dead once the changed cones were rebuilt
  "_128567_",  # dead once the changed cones were rebuilt
  "_128579_",  # dead once the changed cones were rebuilt
  "_128580_",  # dead once the changed cones were rebuilt
  "_128581_",  # dead once the changed cones were rebuilt
  "_128586_",  # dead once the changed cones were rebuilt
  "_128593_",  # dead once the changed cones were rebuilt
  "_128601_",  # dead once the changed cones were rebuilt
  "_128602_",  # dead once the changed cones were rebuilt
  "_128603_",  # dead once the changed cones were rebuilt
  "_128608_",  # dead once the changed cones were rebuilt
  "_128611_",  # dead once the changed cones were rebuilt
  "_128612_",  # dead once the changed cones were rebuilt
  "_128613_",  # dead once the changed cones were rebuilt
  "_128627_",  # dead once the changed cones were rebuilt
  "_128631_",  # dead once the changed cones were rebuilt
  "_128632_",  # dead once the changed cones were rebuilt
  "_128634_",  # dead once the changed cones were rebuilt
  "_128660_",  # dead once the changed cones were rebuilt
  "_128661_",  # dead once the changed cones were rebuilt
  "_128662_",  # dead once the changed cones were rebuilt
  "_128667_",  # dead once the changed cones were rebuilt
  "_128669_",  # dead once the changed cones were rebuilt
  "_128670_",  # dead once the changed cones were rebuilt
  "_128704_",  # dead once the changed cones were rebuilt
  "_128705_",  # dead once the changed cones were rebuilt
  "_128760_",  # dead once the changed cones were rebuilt
  "_128761_",  # dead once the changed cones were rebuilt
  "_128766_",  # dead once the changed cones were rebuilt
  "_128782_",  # dead once the changed cones were rebuilt
  "_128786_",  # dead once the changed cones were rebuilt
  "_128792_",  # dead once the changed cones were rebuilt
  "_128795_",  # dead once the changed cones were rebuilt
  "_128797_",  # dead once the changed cones were rebuilt
  "_128799_",  # dead once the changed cones were rebuilt
  "_128803_",  # dead once the changed cones were rebuilt
  "_128807_",  # dead once the changed cones were rebuilt
  "_128809_",  # dead once the changed cones were rebuilt
  "_128810_",  # dead once the changed cones were rebuilt
  "_128813_",  # dead once the changed cones were rebuilt
  "_128814_",  # dead once the changed cones were rebuilt
  "_128816_",  # dead once the changed cones were rebuilt
  "_128817_",  # dead once the changed cones were rebuilt
  "_128822_",  # dead once the changed cones were rebuilt
  "_128858_",  # dead once the changed cones were rebuilt
  "_128977_",  # dead once the changed cones were rebuilt
  "_128978_",  # dead once the changed cones were rebuilt
  "_128979_",  # dead once the changed cones were rebuilt
  "_128980_",  # dead once the changed cones were rebuilt
  "_128981_",  # dead once the changed cones were rebuilt
  "_128982_",  # dead once the changed cones were rebuilt
  "_128987_",  # dead once the changed cones were rebuilt
  "_128988_",  # dead once the changed cones were rebuilt
  "_128989_",  # dead once the changed cones were rebuilt
  "_128991_",  # dead once the changed cones were rebuilt
  "_128992_",  # dead once the changed cones were rebuilt
  "_128993_",  # dead once the changed cones were rebuilt
  "_128994_",  # dead once the changed cones were rebuilt
  "_128995_",  # dead once the changed cones were rebuilt
  "_128996_",  # dead once the changed cones were rebuilt
  "_128997_",  # dead once the changed cones were rebuilt
  "_128998_",  # dead once the changed cones were rebuilt
  "_128999_",  # dead once the changed cones were rebuilt
  "_129000_",  # dead once the changed cones were rebuilt
  "_129001_",  # dead once the changed cones were rebuilt
  "_129018_",  # dead once the changed cones were rebuilt
  "_129019_",  # dead once the changed cones were rebuilt
  "_129020_",  # dead once the changed cones were rebuilt
  "_129113_",  # dead once the changed cones were rebuilt
  "_129114_",  # dead once the changed cones were rebuilt
  "_129115_",  # dead once the changed cones were rebuilt
  "_129116_",  # dead once the changed cones were rebuilt
  "_129117_",  # dead once the changed cones were rebuilt
  "_129118_",  # dead once the changed cones were rebuilt
  "_129119_",  # dead once the changed cones were rebuilt
  "_129120_",  # dead once the changed cones were rebuilt
  "_129121_",  # dead once the changed cones were rebuilt
  "_129122_",  # dead once the changed cones were rebuilt
  "_129123_",  # dead once the changed cones were rebuilt
  "_129124_",  # dead once the changed cones were rebuilt
  "_129125_",  # dead once the changed cones were rebuilt
  "_129126_",  # dead once the changed cones were rebuilt
  "_129127_",  # dead once the changed cones were rebuilt
  "_129128_",  # dead once the changed cones were rebuilt
  "_129129_",  # dead once the changed cones were rebuilt
  "_129130_",  # dead once the changed cones were rebuilt
  "_129131_",  # dead once the changed cones were rebuilt
  "_129132_",  # dead once the changed cones were rebuilt
  "_129133_",  # dead once the changed cones were rebuilt
  "_129138_",  # dead once the changed cones were rebuilt
  "_129146_",  # dead once the changed cones were rebuilt
  "_129147_",  # dead once the changed cones were rebuilt
  "_129150_",  # dead once the changed cones were rebuilt
  "_129154_",  # dead once the changed cones were rebuilt
  "_129155_",  # dead once the changed cones were rebuilt
  "_129157_",  # dead once the changed cones were rebuilt
  "_129158_",  # dead once the changed cones were rebuilt
  "_129159_",  # dead once the changed cones were rebuilt
  "_129191_",  # dead once the changed cones were rebuilt
  "_129192_",  # dead once the changed cones were rebuilt
  "_129193_",  # dead once the changed cones were rebuilt
  "_129194_",  # dead once the changed cones were rebuilt
  "_129195_",  # dead once the changed cones were rebuilt
  "_129196_",  # dead once the changed cones were rebuilt
  "_129197_",  # dead once the changed cones were rebuilt
  "_129198_",  # dead once the changed cones were rebuilt
  "_129199_",  # dead once the changed cones were rebuilt
  "_129200_",  # dead once the changed cones were rebuilt
  "_129201_",  # dead once the changed cones were rebuilt
  "_129202_",  # dead once the changed cones were rebuilt
  "_129203_",  # dead once the changed cones were rebuilt
  "_129204_",  # dead once the changed cones were rebuilt
  "_129205_",  # dead once the changed cones were rebuilt
  "_129206_",  # dead once the changed cones were rebuilt
  "_129218_",  # dead once the changed cones were rebuilt
  "_129236_",  # dead once the changed cones were rebuilt
  "_129238_",  # dead once the changed cones were rebuilt
  "_129239_",  # dead once the changed cones were rebuilt
  "_129240_",  # dead once the changed cones were rebuilt
  "_129241_",  # dead once the changed cones were rebuilt
  "_129242_",  # dead once the changed cones were rebuilt
  "_129243_",  # dead once the changed cones were rebuilt
  "_129244_",  # dead once the changed cones were rebuilt
  "_129245_",  # dead once the changed cones were rebuilt
  "_129247_",  # dead once the changed cones were rebuilt
  "_129248_",  # dead once the changed cones were rebuilt
  "_129249_",  # dead once the changed cones were rebuilt
  "_129250_",  # dead once the changed cones were rebuilt
  "_129251_",  # dead once the changed cones were rebuilt
  "_129255_",  # dead once the changed cones were rebuilt
  "_129258_",  # dead once the changed cones were rebuilt
  "_129259_",  # dead once the changed cones were rebuilt
  "_129260_",  # dead once the changed cones were rebuilt
  "_129261_",  # dead once the changed cones were rebuilt
  "_129262_",  # dead once the changed cones were rebuilt
  "_129263_",  # dead once the changed cones were rebuilt
  "_129264_",  # dead once the changed cones were rebuilt
  "_129265_",  # dead once the changed cones were rebuilt
  "_129266_",  # dead once the changed cones were rebuilt
  "_129267_",  # dead once the changed cones were rebuilt
  "_129269_",  # dead once the changed cones were rebuilt
  "_129270_",  # dead once the changed cones were rebuilt
  "_129271_",  # dead once the changed cones were rebuilt
  "_129272_",  # dead once the changed cones were rebuilt
  "_129274_",  # dead once the changed cones were rebuilt
  "_129275_",  # dead once the changed cones were rebuilt
  "_129277_",  # dead once the changed cones were rebuilt
  "_129282_",  # dead once the changed cones were rebuilt
  "_129285_",  # dead once the changed cones were rebuilt
  "_129286_",  # dead once the changed cones were rebuilt
  "_129287_",  # dead once the changed cones were rebuilt
  "_129288_",  # dead once the changed cones were rebuilt
  "_129289_",  # dead once the changed cones were rebuilt
  "_129290_",  # dead once the changed cones were rebuilt
  "_129291_",  # dead once the changed cones were rebuilt
  "_129292_",  # dead once the changed cones were rebuilt
  "_129293_",  # dead once the changed cones were rebuilt
  "_129294_",  # dead once the changed cones were rebuilt
  "_129297_",  # dead once the changed cones were rebuilt
  "_129299_",  # dead once the changed cones were rebuilt
  "_129300_",  # dead once the changed cones were rebuilt
  "_129302_",  # dead once the changed cones were rebuilt
  "_129303_",  # dead once the changed cones were rebuilt
  "_129304_",  # dead once the changed cones were rebuilt
  "_129305_",  # dead once the changed cones were rebuilt
  "_129306_",  # dead once the changed cones were rebuilt
  "_129307_",  # dead once the changed cones were rebuilt
  "_129308_",  # dead once the changed cones were rebuilt
  "_129309_",  # dead once the changed cones were rebuilt
  "_129320_",  # dead once the changed cones were rebuilt
  "_129324_",  # dead once the changed cones were rebuilt
  "_129329_",  # dead once the changed cones were rebuilt
  "_129330_",  # dead once the changed cones were rebuilt
  "_129331_",  # dead once the changed cones were rebuilt
  "_129337_",  # dead once the changed cones were rebuilt
  "_129353_",  # dead once the changed cones were rebuilt
  "_129356_",  # dead once the changed cones were rebuilt
  "_129440_",  # dead once the changed cones were rebuilt
  "_129448_",  # dead once the changed cones were rebuilt
  "_129470_",  # dead once the changed cones were rebuilt
  "_129471_",  # dead once the changed cones were rebuilt
  "_129472_",  # dead once the changed cones were rebuilt
  "_129493_",  # dead once the changed cones were rebuilt
  "_129536_",  # dead once the changed cones were rebuilt
  "_129537_",  # dead once the changed cones were rebuilt
  "_129538_",  # dead once the changed cones were rebuilt
  "_129539_",  # dead once the changed cones were rebuilt
  "_129572_",  # dead once the changed cones were rebuilt
  "_129614_",  # dead once the changed cones were rebuilt
  "_129615_",  # dead once the changed cones were rebuilt
  "_129617_",  # dead once the changed cones were rebuilt
  "_129618_",  # dead once the changed cones were rebuilt
  "_129619_",  # dead once the changed cones were rebuilt
  "_129620_",  # dead once the changed cones were rebuilt
  "_129621_",  # dead once the changed cones were rebuilt
  "_129622_",  # dead once the changed cones were rebuilt
  "_129646_",  # dead once the changed cones were rebuilt
  "_129647_",  # dead once the changed cones were rebuilt
  "_129653_",  # dead once the changed cones were rebuilt
  "_129656_",  # dead once the changed cones were rebuilt
  "_129657_",  # dead once the changed cones were rebuilt
  "_129658_",  # dead once the changed cones were rebuilt
  "_129659_",  # dead once the changed cones were rebuilt
  "_129660_",  # dead once the changed cones were rebuilt
  "_129661_",  # dead once the changed cones were rebuilt
  "_129662_",  # dead once the changed cones were rebuilt
  "_129668_",  # dead once the changed cones were rebuilt
  "_129670_",  # dead once the changed cones were rebuilt
  "_129671_",  # dead once the changed cones were rebuilt
  "_129672_",  # dead once the changed cones were rebuilt
  "_129674_",  # dead once the changed cones were rebuilt
  "_129675_",  # dead once the changed cones were rebuilt
  "_129676_",  # dead once the changed cones were rebuilt
  "_129677_",  # dead once the changed cones were rebuilt
  "_129678_",  # dead once the changed cones were rebuilt
  "_129679_",  # dead once the changed cones were rebuilt
  "_129680_",  # dead once the changed cones were rebuilt
  "_129681_",  # dead once the changed cones were rebuilt
  "_129682_",  # dead once the changed cones were rebuilt
  "_129683_",  # dead once the changed cones were rebuilt
  "_129684_",  # dead once the changed cones were rebuilt
  "_129685_",  # dead once the changed cones were rebuilt
  "_129686_",  # dead once the changed cones were rebuilt
  "_129687_",  # dead once the changed cones were rebuilt
  "_129688_",  # dead once the changed cones were rebuilt
  "_129689_",  # dead once the changed cones were rebuilt
  "_129690_",  # dead once the changed cones were rebuilt
  "_129691_",  # dead once the changed cones were rebuilt
  "_129692_",  # dead once the changed cones were rebuilt
  "_129695_",  # dead once the changed cones were rebuilt
  "_129696_",  # dead once the changed cones were rebuilt
  "_129698_",  # dead once the changed cones were rebuilt
  "_129699_",  # dead once the changed cones were rebuilt
  "_129700_",  # dead once the changed cones were rebuilt
  "_129702_",  # dead once the changed cones were rebuilt
  "_129703_",  # dead once the changed cones were rebuilt
  "_129704_",  # dead once the changed cones were rebuilt
  "_129705_",  # dead once the changed cones were rebuilt
  "_129706_",  # dead once the changed cones were rebuilt
  "_129707_",  # dead once the changed cones were rebuilt
  "_129708_",  # dead once the changed cones were rebuilt
  "_129709_",  # dead once the changed cones were rebuilt
  "_129710_",  # dead once the changed cones were rebuilt
  "_129718_",  # dead once the changed cones were rebuilt
  "_129719_",  # dead once the changed cones were rebuilt
  "_129720_",  # dead once the changed cones were rebuilt
  "_129721_",  # dead once the changed cones were rebuilt
  "_129722_",  # dead once the changed cones were rebuilt
  "_129724_",  # dead once the changed cones were rebuilt
  "_129725_",  # dead once the changed cones were rebuilt
  "_129726_",  # dead once the changed cones were rebuilt
  "_129727_",  # dead once the changed cones were rebuilt
  "_129728_",  # dead once the changed cones were rebuilt
  "_129729_",  # dead once the changed cones were rebuilt
  "_129738_",  # dead once the changed cones were rebuilt
  "_129741_",  # dead once the changed cones were rebuilt
  "_129742_",  # dead once the changed cones were rebuilt
  "_129743_",  # dead once the changed cones were rebuilt
  "_129744_",  # dead once the changed cones were rebuilt
  "_129745_",  # dead once the changed cones were rebuilt
  "_129747_",  # dead once the changed cones were rebuilt
  "_129748_",  # dead once the changed cones were rebuilt
  "_129749_",  # dead once the changed cones were rebuilt
  "_129750_",  # dead once the changed cones were rebuilt
  "_129751_",  # dead once the changed cones were rebuilt
  "_129752_",  # dead once the changed cones were rebuilt
  "_129753_",  # dead once the changed cones were rebuilt
  "_129754_",  # dead once the changed cones were rebuilt
  "_129755_",  # dead once the changed cones were rebuilt
  "_129762_",  # dead once the changed cones were rebuilt
  "_129763_",  # dead once the changed cones were rebuilt
  "_129764_",  # dead once the changed cones were rebuilt
  "_129765_",  # dead once the changed cones were rebuilt
  "_129766_",  # dead once the changed cones were rebuilt
  "_129767_",  # dead once the changed cones were rebuilt
  "_129854_",  # dead once the changed cones were rebuilt
  "_129855_",  # dead once the changed cones were rebuilt
  "_129856_",  # dead once the changed cones were rebuilt
  "_129857_",  # dead once the changed cones were rebuilt
  "_129891_",  # dead once the changed cones were rebuilt
  "_129892_",  # dead once the changed cones were rebuilt
  "_129893_",  # dead once the changed cones were rebuilt
  "_129894_",  # dead once the changed cones were rebuilt
  "_129895_",  # dead once the changed cones were rebuilt
  "_129896_",  # dead once the changed cones were rebuilt
  "_129897_",  # dead once the changed cones were rebuilt
  "_129898_",  # dead once the changed cones were rebuilt
  "_129899_",  # dead once the changed cones were rebuilt
  "_129900_",  # dead once the changed cones were rebuilt
  "_129901_",  # dead once the changed cones were rebuilt
  "_129902_",  # dead once the changed cones were rebuilt
  "_129903_",  # dead once the changed cones were rebuilt
  "_130005_",  # dead once the changed cones were rebuilt
  "_130018_",  # dead once the changed cones were rebuilt
  "_130019_",  # dead once the changed cones were rebuilt
  "_130020_",  # dead once the changed cones were rebuilt
  "_130021_",  # dead once the changed cones were rebuilt
  "_130023_",  # dead once the changed cones were rebuilt
  "_130042_",  # dead once the changed cones were rebuilt
  "_130043_",  # dead once the changed cones were rebuilt
  "_130044_",  # dead once the changed cones were rebuilt
  "_130046_",  # dead once the changed cones were rebuilt
  "_130047_",  # dead once the changed cones were rebuilt
  "_130048_",  # dead once the changed cones were rebuilt
  "_130049_",  # dead once the changed cones were rebuilt
  "_130050_",  # dead once the changed cones were rebuilt
  "_130051_",  # dead once the changed cones were rebuilt
  "_130052_",  # dead once the changed cones were rebuilt
  "_130053_",  # dead once the changed cones were rebuilt
  "_130058_",  # dead once the changed cones were rebuilt
  "_130082_",  # dead once the changed cones were rebuilt
  "_130083_",  # dead once the changed cones were rebuilt
  "_130097_",  # dead once the changed cones were rebuilt
  "_130098_",  # dead once the changed cones were rebuilt
  "_130099_",  # dead once the changed cones were rebuilt
  "_130100_",  # dead once the changed cones were rebuilt
  "_130112_",  # dead once the changed cones were rebuilt
  "_130113_",  # dead once the changed cones were rebuilt
  "_130114_",  # dead once the changed cones were rebuilt
  "_130117_",  # dead once the changed cones were rebuilt
  "_130118_",  # dead once the changed cones were rebuilt
  "_130119_",  # dead once the changed cones were rebuilt
  "_130120_",  # dead once the changed cones were rebuilt
  "_130121_",  # dead once the changed cones were rebuilt
  "_130122_",  # dead once the changed cones were rebuilt
  "_130125_",  # dead once the changed cones were rebuilt
  "_130126_",  # dead once the changed cones were rebuilt
  "_130127_",  # dead once the changed cones were rebuilt
  "_130130_",  # dead once the changed cones were rebuilt
  "_130131_",  # dead once the changed cones were rebuilt
  "_130132_",  # dead once the changed cones were rebuilt
  "_130133_",  # dead once the changed cones were rebuilt
  "_130134_",  # dead once the changed cones were rebuilt
  "_130135_",  # dead once the changed cones were rebuilt
  "_130158_",  # dead once the changed cones were rebuilt
  "_130159_",  # dead once the changed cones were rebuilt
  "_130160_",  # dead once the changed cones were rebuilt
  "_130173_",  # dead once the changed cones were rebuilt
  "_130174_",  # dead once the changed cones were rebuilt
  "_130175_",  # dead once the changed cones were rebuilt
  "_130176_",  # dead once the changed cones were rebuilt
  "_130177_",  # dead once the changed cones were rebuilt
  "_130178_",  # dead once the changed cones were rebuilt
  "_130179_",  # dead once the changed cones were rebuilt
  "_130181_",  # dead once the changed cones were rebuilt
  "_130182_",  # dead once the changed cones were rebuilt
  "_130183_",  # dead once the changed cones were rebuilt
  "_130184_",  # dead once the changed cones were rebuilt
  "_130192_",  # dead once the changed cones were rebuilt
  "_130193_",  # dead once the changed cones were rebuilt
  "_130196_",  # dead once the changed cones were rebuilt
  "_130197_",  # dead once the changed cones were rebuilt
  "_130199_",  # dead once the changed cones were rebuilt
  "_130200_",  # dead once the changed cones were rebuilt
  "_130201_",  # dead once the changed cones were rebuilt
  "_130202_",  # dead once the changed cones were rebuilt
  "_130203_",  # dead once the changed cones were rebuilt
  "_130204_",  # dead once the changed cones were rebuilt
  "_130205_",  # dead once the changed cones were rebuilt
  "_130206_",  # dead once the changed cones were rebuilt
  "_130208_",  # dead once the changed cones were rebuilt
  "_130209_",  # dead once the changed cones were rebuilt
  "_130212_",  # dead once the changed cones were rebuilt
  "_130230_",  # dead once the changed cones were rebuilt
  "_130231_",  # dead once the changed cones were rebuilt
  "_130232_",  # dead once the changed cones were rebuilt
  "_130233_",  # dead once the changed cones were rebuilt
  "_130234_",  # dead once the changed cones were rebuilt
  "_130251_",  # dead once the changed cones were rebuilt
  "_130362_",  # dead once the changed cones were rebuilt
  "_130363_",  # dead once the changed cones were rebuilt
  "_130365_",  # dead once the changed cones were rebuilt
  "_130366_",  # dead once the changed cones were rebuilt
  "_130368_",  # dead once the changed cones were rebuilt
  "_130369_",  # dead once the changed cones were rebuilt
  "_130370_",  # dead once the changed cones were rebuilt
  "_130373_",  # dead once the changed cones were rebuilt
  "_130374_",  # dead once the changed cones were rebuilt
  "_130375_",  # dead once the changed cones were rebuilt
  "_130376_",  # dead once the changed cones were rebuilt
  "_130377_",  # dead once the changed cones were rebuilt
  "_130378_",  # dead once the changed cones were rebuilt
  "_130379_",  # dead once the changed cones were rebuilt
  "_130384_",  # dead once the changed cones were rebuilt
  "_130386_",  # dead once the changed cones were rebuilt
  "_130387_",  # dead once the changed cones were rebuilt
  "_130388_",  # dead once the changed cones were rebuilt
  "_130389_",  # dead once the changed cones were rebuilt
  "_130390_",  # dead once the changed cones were rebuilt
  "_130397_",  # dead once the changed cones were rebuilt
  "_130398_",  # dead once the changed cones were rebuilt
  "_130399_",  # dead once the changed cones were rebuilt
  "_130400_",  # dead once the changed cones were rebuilt
  "_130401_",  # dead once the changed cones were rebuilt
  "_130412_",  # dead once the changed cones were rebuilt
  "_130413_",  # dead once the changed cones were rebuilt
  "_130414_",  # dead once the changed cones were rebuilt
  "_130415_",  # dead once the changed cones were rebuilt
  "_130422_",  # dead once the changed cones were rebuilt
  "_130423_",  # dead once the changed cones were rebuilt
  "_130424_",  # dead once the changed cones were rebuilt
  "_130425_",  # dead once the changed cones were rebuilt
  "_130426_",  # dead once the changed cones were rebuilt
  "_130427_",  # dead once the changed cones were rebuilt
  "_130428_",  # dead once the changed cones were rebuilt
  "_130429_",  # dead once the changed cones were rebuilt
  "_130430_",  # dead once the changed cones were rebuilt
  "_130431_",  # dead once the changed cones were rebuilt
  "_130450_",  # dead once the changed cones were rebuilt
  "_130452_",  # dead once the changed cones were rebuilt
  "_130453_",  # dead once the changed cones were rebuilt
  "_130454_",  # dead once the changed cones were rebuilt
  "_130455_",  # dead once the changed cones were rebuilt
  "_130456_",  # dead once the changed cones were rebuilt
  "_130464_",  # dead once the changed cones were rebuilt
  "_130465_",  # dead once the changed cones were rebuilt
  "_130466_",  # dead once the changed cones were rebuilt
  "_130469_",  # dead once the changed cones were rebuilt
  "_130474_",  # dead once the changed cones were rebuilt
  "_130475_",  # dead once the changed cones were rebuilt
  "_130512_",  # dead once the changed cones were rebuilt
  "_130513_",  # dead once the changed cones were rebuilt
  "_130514_",  # dead once the changed cones were rebuilt
  "_130537_",  # dead once the changed cones were rebuilt
  "_130539_",  # dead once the changed cones were rebuilt
  "_130540_",  # dead once the changed cones were rebuilt
  "_130541_",  # dead once the changed cones were rebuilt
  "_130542_",  # dead once the changed cones were rebuilt
  "_130543_",  # dead once the changed cones were rebuilt
  "_130544_",  # dead once the changed cones were rebuilt
  "_130545_",  # dead once the changed cones were rebuilt
  "_130546_",  # dead once the changed cones were rebuilt
  "_130547_",  # dead once the changed cones were rebuilt
  "_130549_",  # dead once the changed cones were rebuilt
  "_130550_",  # dead once the changed cones were rebuilt
  "_130565_",  # dead once the changed cones were rebuilt
  "_130566_",  # dead once the changed cones were rebuilt
  "_130652_",  # dead once the changed cones were rebuilt
  "_130654_",  # dead once the changed cones were rebuilt
  "_130655_",  # dead once the changed cones were rebuilt
  "_130656_",  # dead once the changed cones were rebuilt
  "_130657_",  # dead once the changed cones were rebuilt
  "_130658_",  # dead once the changed cones were rebuilt
  "_130659_",  # dead once the changed cones were rebuilt
  "_130661_",  # dead once the changed cones were rebuilt
  "_130663_",  # dead once the changed cones were rebuilt
  "_130664_",  # dead once the changed cones were rebuilt
  "_130675_",  # dead once the changed cones were rebuilt
  "_130677_",  # dead once the changed cones were rebuilt
  "_130678_",  # dead once the changed cones were rebuilt
  "_130679_",  # dead once the changed cones were rebuilt
  "_130708_",  # dead once the changed cones were rebuilt
  "_130718_",  # dead once the changed cones were rebuilt
  "_130727_",  # dead once the changed cones were rebuilt
  "_130748_",  # dead once the changed cones were rebuilt
  "_130749_",  # dead once the changed cones were rebuilt
  "_130750_",  # dead once the changed cones were rebuilt
  "_130769_",  # dead once the changed cones were rebuilt
  "_130838_",  # dead once the changed cones were rebuilt
  "_130839_",  # dead once the changed cones were rebuilt
  "_130840_",  # dead once the changed cones were rebuilt
  "_130841_",  # dead once the changed cones were rebuilt
  "_130842_",  # dead once the changed cones were rebuilt
  "_130843_",  # dead once the changed cones were rebuilt
  "_130846_",  # dead once the changed cones were rebuilt
  "_130847_",  # dead once the changed cones were rebuilt
  "_130848_",  # dead once the changed cones were rebuilt
  "_130849_",  # dead once the changed cones were rebuilt
  "_130851_",  # dead once the changed cones were rebuilt
  "_130852_",  # dead once the changed cones were rebuilt
  "_130853_",  # dead once the changed cones were rebuilt
  "_130855_",  # dead once the changed cones were rebuilt
  "_130856_",  # dead once the changed cones were rebuilt
  "_130857_",  # dead once the changed cones were rebuilt
  "_130858_",  # dead once the changed cones were rebuilt
  "_130859_",  # dead once the changed cones were rebuilt
  "_130860_",  # dead once the changed cones were rebuilt
  "_130861_",  # dead once the changed cones were rebuilt
  "_130862_",  # dead once the changed cones were rebuilt
  "_130863_",  # dead once the changed cones were rebuilt
  "_130864_",  # dead once the changed cones were rebuilt
  "_130865_",  # dead once the changed cones were rebuilt
  "_130873_",  # dead once the changed cones were rebuilt
  "_130874_",  # dead once the changed cones were rebuilt
  "_130876_",  # dead once the changed cones were rebuilt
  "_130878_",  # dead once the changed cones were rebuilt
  "_130882_",  # dead once the changed cones were rebuilt
  "_130883_",  # dead once the changed cones were rebuilt
  "_130884_",  # dead once the changed cones were rebuilt
  "_130903_",  # dead once the changed cones were rebuilt
  "_130904_",  # dead once the changed cones were rebuilt
  "_130911_",  # dead once the changed cones were rebuilt
  "_130912_",  # dead once the changed cones were rebuilt
  "_130913_",  # dead once the changed cones were rebuilt
  "_130914_",  # dead once the changed cones were rebuilt
  "_130915_",  # dead once the changed cones were rebuilt
  "_130916_",  # dead once the changed cones were rebuilt
  "_130924_",  # dead once the changed cones were rebuilt
  "_130925_",  # dead once the changed cones were rebuilt
  "_130926_",  # dead once the changed cones were rebuilt
  "_130931_",  # dead once the changed cones were rebuilt
  "_130940_",  # dead once the changed cones were rebuilt
  "_130941_",  # dead once the changed cones were rebuilt
  "_130946_",  # dead once the changed cones were rebuilt
  "_130952_",  # dead once the changed cones were rebuilt
  "_130953_",  # dead once the changed cones were rebuilt
  "_130954_",  # dead once the changed cones were rebuilt
  "_130957_",  # dead once the changed cones were rebuilt
  "_137059_",  # dead once the changed cones were rebuilt
  "rebuffer891",  # dead once the changed cones were rebuilt
  "rebuffer892",  # dead once the changed cones were rebuilt
  "rebuffer2000",  # dead once the changed cones were rebuilt
  "rebuffer2001",  # dead once the changed cones were rebuilt
  "rebuffer5099",  # dead once the changed cones were rebuilt
  "load_slew7096",  # dead once the changed cones were rebuilt
  "remap9369",  # dead once the changed cones were rebuilt
  "remap9476",  # dead once the changed cones were rebuilt
]
