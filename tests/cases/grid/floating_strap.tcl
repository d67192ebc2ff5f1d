# expect: Check connectivity failed on VDD
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer Metal5] 20000 20000 60000 22000 STRIPE
