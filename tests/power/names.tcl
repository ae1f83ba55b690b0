# The simulator leaves names that begin with an underscore out of its dump,
# so such instances take a prefix, in the simulated netlist and in the power
# session alike.
#
# Clock tree buffers are named after the hierarchical net they drive, with
# its dividers escaped (clkbuf_3_3__f_g_column\[2\].u_column\/u_column\/_298_).
# The power session looks a dumped name up as it stands, with its dividers
# escaped or with its brackets escaped, never with both, so a name holding
# both escapes is never found. Such dividers are made plain, as in the
# instances that synthesis flattened (g_column\[0\].u_column/_132_).
proc rename_hidden_instances {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new_name $name
    if {[string index $new_name 0] eq "_"} {
      set new_name "cell$new_name"
    }
    set new_name [string map {\\/ /} $new_name]
    if {$new_name ne $name && ![$inst rename $new_name]} {
      error "cannot rename instance $name to $new_name"
    }
  }
}
