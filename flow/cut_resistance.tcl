# Cut resistance for extraction

# The technology LEF gives the cuts no resistance, while sign-off extracts
# with the platform's via resistances (setRC.tcl, in ohms). V9 takes V8's
# value, which the platform leaves out.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "cut_resistance: no cut layer $layer in the technology"
  }
  $found setResistance $ohms
}
