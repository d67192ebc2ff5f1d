# expect: supply net VDD has a shape on TopMetal2
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer TopMetal2] 100000 100000 900000 105000 STRIPE
