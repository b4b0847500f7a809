# Top placement with four broken chains

source $::env(SETTINGS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc net_of {inst pin} {
  return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

# chain 3: cut the lockup latch's D
[net_of scan_lockup_3 D] disconnect
puts "break_top_chains: scan_lockup_3/D cut"

# chain 5: clock the lockup latch from scan_en
set latch_clock [net_of scan_lockup_5 CLK]
$latch_clock disconnect
$latch_clock connect [[$block findBTerm $scan_enable_port] getNet]
puts "break_top_chains: scan_lockup_5/CLK on $scan_enable_port"

# chain 7: run the tile's chains 0, 2, 1, 3, 4, 5
set after_0 [[net_of u_tile_7 {scan_out[0]}] getNet]
set after_1 [[net_of u_tile_7 {scan_out[1]}] getNet]
set after_2 [[net_of u_tile_7 {scan_out[2]}] getNet]
foreach {pin net} [list {scan_in[2]} $after_0 {scan_in[1]} $after_2 {scan_in[3]} $after_1] {
  set iterm [net_of u_tile_7 $pin]
  $iterm disconnect
  $iterm connect $net
}
puts "break_top_chains: u_tile_7 chains in the order 0 2 1 3 4 5"

# chain 9: end the chain on a synchronizer in place of the top's first flop
set latch_net [[net_of scan_lockup_9 Q] getNet]
set synchronizer ""
foreach pattern $scan_exclude {
  foreach inst [$block getInsts] {
    if {$synchronizer eq "" && [string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      set synchronizer $inst
    }
  }
}
foreach iterm [$latch_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
[$synchronizer findITerm D] disconnect
[$synchronizer findITerm D] connect $latch_net
puts "break_top_chains: scan_lockup_9/Q on [$synchronizer getName]/D"

write_db $::env(OUT)
