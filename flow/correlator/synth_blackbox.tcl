# Partition instances without parameters
# The partitions come in as hard macros. slang puts every parameter of the
# matcher RTL on its instances, and the netlist reader of OpenROAD rejects a
# macro instance with parameters, so we remove them here.
set names {}
foreach line [split [tee -q -s result.string dump t:matcher] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
        lappend names $name
    }
}
foreach name [lsort -unique $names] {
    setparam -unset $name t:matcher
}
