base layers of nlc
design nlc
units 1000
die 0 0 166050 110700
core 2160 2160 163890 108540
rows 760 56bda52c5007afeaa40215b43fe97e115a56ddaab3eb5eba362ac59d543ac021
class macros 6 df08e5a748c5027df0ac2ac395ef13c650910148983df26c65a182d283e41c70
class logic 40541 697c2934b6828dd7783ba48c15bb66f5a9050bc7f9548fbe5f52f8b54cca1b78
class spares 800 0e2839ff56268e0b8bdeddce4d40d7200280c974201670a3ba646eb644938545
class taps 2367 1613ea01497d99e277bf528f588d90c5a6cda724776695450c92bae9e728ba5a
class fillers 254514 3d922f80140d5ecd756e0776291fdb0090436e8b5f739cb706ef974aae312ec7
all 298228 c496c2e2967ffbfde04d81a3c0605a32a9436c877885d3f1dd4a006af78294f0
synthesis 0.19.0 source=058d8684d804 build=rules
place and route 0.25.0 source=a6fef608b6be build=plain
source build/nlc_spare/final.def 0652bdcaa71dcfb25f53f5576b1ff561b07e58f5eb052bf91d975159d242e66a
