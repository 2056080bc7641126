proc load_tile {files name} {
  yosys read_slang --top ring_tile {*}$files
  yosys hierarchy -top ring_tile
  yosys proc
  yosys flatten
  yosys opt_clean
  foreach wire $::env(PROOF_EXPOSE) {
    yosys select -assert-count 1 w:$wire
  }
  if {$::env(PROOF_EXPOSE) ne ""} {
    yosys expose {*}[lmap wire $::env(PROOF_EXPOSE) {string cat w: $wire}]
  }
  yosys rename ring_tile $name
}

# TILES
load_tile $::env(PROOF_GOLD) gold_tile
yosys design -stash gold_design
load_tile $::env(PROOF_GATE) gate_tile
yosys design -stash gate_design
yosys design -copy-from gold_design -as gold_tile gold_tile
yosys design -copy-from gate_design -as gate_tile gate_tile

# MITER
yosys read_verilog -sv -formal {*}$::env(PROOF_WRAPPERS)
yosys hierarchy -top $::env(PROOF_TOP)
yosys proc
yosys flatten
yosys memory_map
yosys opt -full
yosys setundef -zero -init
yosys techmap
yosys opt -fast
yosys async2sync
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $::env(PROOF_AIGER).map $::env(PROOF_AIGER)
