# IR ESTIMATE
set power_total_mw 100.0             ;# the 90 mW estimate scaled from 851 to 769 ps
set power_macro_mw {fakeram_256x64 3.32 fakeregfile_64x64 2.22}
