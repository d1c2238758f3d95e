source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/eco.tcl

# the routed 2.1 slice, spares and fill in place
read_db $::env(START_DB)
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spares_taken {}
set flavor $::env(ECO_FLAVOR)

# The change, on the nets of the 2.1 netlist, whose flops give QN; the entry's valid bit is
# cleared on its way into s5, where the read has some 400 ps to spare, so that the paths out of
# s5 stay as they are:
#   untagged     = entry valid && role == 2 && !redundancy_tag, from the D pins of s5
#   s5 valid D   = entry valid && (tag || !(role == 2)), the tag through the last gate alone
#   seen'        = !rst && (s4_valid && untagged || seen && !clear), with the redundancy tag,
#                  the latest input, through the last gate alone:
#                  !((tag || !(s4_valid && valid && role == 2) || rst) && (rst || !(seen && !clear)))
#   clear        = request_q && write_q && address_q == 9 && data_q[8]
#   read_data[8]'= !rst && (the 2.1 read terms || info_read && seen)
# The status bit takes a spare flop, which stays in its scan chain: its QN already drives the
# next flop's scan input.
proc entry_d {bit} {
  return [pin_net "u_translate.s5_entry\[$bit\]\$_DFF_P_" D]
}
set valid_flop [find_instance {u_translate.s5_entry[63]$_DFF_P_}]
set valid [entry_d 63]
set role1 [entry_d 62]
set role0 [entry_d 61]
set tag [pin_net {u_translate.s5_redundancy_tag$_DFF_P_} D]

# s4_valid as the s5 clock gate's enable
set s4_valid [pin_net u_translate.u_s5_gate.u_icg ENA]

set request_n [pin_net {u_config.request_q$_SDFF_PP0_} QN]
set write_n [pin_net {u_config.write_q$_DFF_P_} QN]

# decodes of the 2.1 read path, named from its netlist: the INFO read select is the NOR of
# the read qualifier with not (address 1, 5, 9 or 13) and of not (address 8 to 11); the data
# bit 8 is the stage registers' common D
set info_read [pin_net _14516_ Y]
set not_low_01 [pin_net [driver_of [pin_net _14516_ A]] A]
set not_high_10 [pin_net _14516_ B]
set data8 [pin_net {u_config.g_stage[0].data[8]$_DFF_P_} D]

# the read data bit: a NOR of the reset and of the NOR of the selected terms
set read8_d [pin_net {u_config.read_data[8]$_SDFF_PP0_} D]
set read8_gate [driver_of $read8_d]
set read8_terms [pin_net $read8_gate B]

# new nets
set names {role0_n not_merge valid_next issued_valid merge_role not_role0_reset not_set_early
  seen_next seen keep_n info_write_address info_write info_write_enable info_clear_n info_read_seen_n
  read8_terms}
foreach name $names {
  set eco_net($name) [new_net eco3_$name]
}
set new_nets [lmap name $names {set eco_net($name)}]

# translate stage, ahead of s5
use_spare inv role0_n $flavor [list A $role0 Y $eco_net(role0_n)]
use_spare nand2 not_merge $flavor [list A $role1 B $eco_net(role0_n) Y $eco_net(not_merge)]
[$valid_flop findITerm D] disconnect
[$valid_flop findITerm D] connect $eco_net(valid_next)
use_spare ao22 valid_next $flavor [list A1 $valid A2 $tag B1 $valid B2 $eco_net(not_merge) Y $eco_net(valid_next)]

# status flop beside the translate stage, whose redundancy tag arrives last
set anchors [list $valid_flop [find_instance {u_translate.s5_redundancy_tag$_DFF_P_}]]
set flop [free_spare dff $anchors any]
set seen_n [pin_net [$flop getName] QN]

# the reset, from the branch of its tree nearest the flop
set reset_net ""
set frontier [list [list [[ord::get_db_block] findNet rst] 1]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net high
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set high_out [expr {[string match INV* [[$inst getMaster] getName]] ? !$high : $high}]
    set out [pin_net [$inst getName] Y]
    lappend frontier [list $out $high_out]
    if {$high_out} {
      set distance [manhattan [inst_centre $inst] [inst_centre $flop]]
      if {$reset_net eq "" || $distance < $reset_distance} {
        set reset_net $out
        set reset_distance $distance
      }
    }
  }
}
puts "eco: reset from [$reset_net getName], [format %.1f [microns $reset_distance]] um from the status flop"

# clear: a write of INFO with data bit 8
use_spare nor2 info_write_address $flavor [list A $not_low_01 B $not_high_10 Y $eco_net(info_write_address)]
use_spare nor2 info_write $flavor [list A $request_n B $write_n Y $eco_net(info_write)]
use_spare ao22 info_write_enable $flavor [list A1 $eco_net(info_write_address) A2 $eco_net(info_write) \
  Y $eco_net(info_write_enable)]
use_spare nand2 info_clear_n $flavor [list A $eco_net(info_write_enable) B $data8 Y $eco_net(info_clear_n)]

# status bit
use_spare ao22 issued_valid $flavor [list A1 $s4_valid A2 $valid Y $eco_net(issued_valid)]
use_spare nor2 not_role0_reset $flavor [list A $role0 B $reset_net Y $eco_net(not_role0_reset)]
use_spare ao22 merge_role $flavor [list A1 $role1 A2 $eco_net(not_role0_reset) Y $eco_net(merge_role)]
use_spare nand2 not_set_early $flavor [list A $eco_net(issued_valid) B $eco_net(merge_role) Y $eco_net(not_set_early)]
use_spare dff seen any [list D $eco_net(seen_next)] $flop
use_spare inv seen $flavor [list A $seen_n Y $eco_net(seen)]
use_spare nand2 keep_n $flavor [list A $eco_net(seen) B $eco_net(info_clear_n) Y $eco_net(keep_n)]
use_spare oai22 seen_next $flavor [list A1 $tag A2 $eco_net(not_set_early) B1 $reset_net B2 $eco_net(keep_n) \
  Y $eco_net(seen_next)]

# INFO bit 8 onto the read data
use_spare nand2 info_read_seen_n $flavor [list A $info_read B $eco_net(seen) Y $eco_net(info_read_seen_n)]
[[find_instance $read8_gate] findITerm B] disconnect
[[find_instance $read8_gate] findITerm B] connect $eco_net(read8_terms)
use_spare ao22 read8_terms $flavor [list A1 $read8_terms A2 $eco_net(info_read_seen_n) Y $eco_net(read8_terms)]

# every net whose pins changed is routed again: the new nets, the nets the spares tap or
# leave, and the cluster ties that the spares come off
set routed $new_nets
lappend routed $valid $role1 $role0 $tag $s4_valid $seen_n $reset_net $request_n $write_n \
  $not_low_01 $not_high_10 $data8 $info_read $read8_terms
dict for {name record} $spares_taken {
  lappend routed {*}[lindex $record 2]
}
set routed [lsort -unique $routed]
file mkdir $build_dir/5_eco
write_spare_record $build_dir/5_eco/eco_spares.tsv $new_nets
set out [open $build_dir/5_eco/eco_nets.txt w]
puts $out [join [lsort [lmap net $routed {$net getName}]] \n]
close $out
puts "eco: [dict size $spares_taken] spares taken, [llength $routed] nets to route"
set dropped [drop_wires $routed]
puts "eco: $dropped nets lose their wires"
save_stage 5_eco
