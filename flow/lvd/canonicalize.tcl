# Partition parameters
# The black box keeps the RTL's parameters, generate constants included, on
# each copy. OpenROAD can't read them on a hard macro, so we drop them all.
set dumped [tee -q -s result.string dump t:lvd_acs]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:lvd_acs
}
