6b981e60ce14ff365e861b1c5d3545d1d743421f643663456f6715df5f974f2d  build/sf_bank/5_final.def
20fd0ed79d3c60be800d1cb8d4232f345e0b67d27439308bf21832eaca8ebed2  build/eco/iapetus_sf/6_eco.def
