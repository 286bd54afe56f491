base layers of nlc
design nlc
units 1000
die 0 0 151524 101250
core 2160 2160 149364 99090
rows 725 9d0de859f3fd043bdfc5062956ebc74df78f5eaf63ef9849d3f209d828ded3a8
class macros 6 ec7bf47c70cb32d4a06772ebdc4e3862ca0d2347065f4de8b5036832b5813f50
class logic 28995 33345b6dec7e22b9dc1c15dfcd1c063f23ef21dab941807dee2e825d18a1352a
class spares 704 df1c2a9770c39f180ab56c70ec18d48c244358d423e550bbc6e4c34c7539e34a
class taps 2009 f1cad2147b9ef4eee4915f66edeeb95b23088bb9ca947f5d526408139d3a0895
class fillers 207670 06ecef46690387d240129746c9b8133556e2aeab927d7dbe246db62573f00319
all 239384 64d8d71026814f733c0727b0e87b007ff5c70b3833429fe401592ed12c64aadf
synthesis 0.19.0 source=058d8684d804 build=rules
place and route 0.25.0 source=a6fef608b6be build=plain
source build/nlc_d2/final.def 53a6d7cfe40f1b9cc8c4a13742c53b5322c9ff5f8ea11f00a2fa9f4c1449414f
