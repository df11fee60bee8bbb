# Resistance of one cut of each via layer in ohms, for extraction: the kit's values from its
# extraction tables for Magic, which sign-off also gives OpenRCX

foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
