# The detailed route's database as DEF, for make layer-rc (fit_layer_rc.py reads its NETS section).
read_db $::env(FLOW_BUILD)/detail_route.odb
write_def $::env(FLOW_BUILD)/detail_route.def
