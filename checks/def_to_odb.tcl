# Database from a DEF

# Read the kit's abstracts and any others named, then the layout
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lefs/fakeram_256x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
write_db $::env(ODB)
puts "database: wrote $::env(ODB) from $::env(DEF)"
