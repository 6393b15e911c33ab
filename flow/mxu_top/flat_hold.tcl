# FLAT HOLD SWAPS
# The ECO stage times the lanes by their views and keeps 6 ps of hold at a
# lane's input pins. In run release-5 flat timing read 40 load data paths
# from the aligner's distribution registers into lane 1 under that margin,
# the worst at -0.4 ps at FF, 6.4 ps worse than the top's own view. The
# lane's capture clock is later in the flat view than its timing view
# gives. Each path's launching register is taken to the slower flavor of
# the same layout, which adds about 6 ps and moves no wire. The bits are
# those of the flat timing session's min paths under 6 ps at FF in
# release-5.
set registers {
  159 162 168 169 178 190 192 193 200 201 202 205 208 210 213 214 215 221 222
  223 224 225 226 227 228 229 230 231 232 233 234 235 236 237 238 239 240 241
  242 243
}
set from SDFHx1_ASAP7_75t_L
set to SDFHx1_ASAP7_75t_R

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $to]
if {$master eq "NULL"} {
  error "flat hold: no master $to"
}
foreach bit $registers {
  set name "u_load_path/u_aligner/dist_data\\\[$bit\\\]\$_DFF_P_"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flat hold: no register $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "flat hold: $name is [[$inst getMaster] getName], not $from"
  }
  $inst swapMaster $master
}
puts "flat hold: [llength $registers] registers from $from to $to"

# The stage copied its input without the swaps, since it has no fill.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
