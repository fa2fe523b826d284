read_db $::env(LMH_CASE_IN)

# Bank 0's two SRAM clock pins move from their early branch onto a register leaf of the same bank, so they
# no longer lead the registers.
set block [ord::get_db_block]
set register [$block findInst {gen_bank\[0\].u_bank.forward_one\[0\]_reg}]
set leaf [[$register findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^gen_bank\\?\[0\\?\]\.} [$inst getName]]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "CASE [$inst getName] A_CLK and B_CLK moved to [$leaf getName]"
  }
}
write_db $::env(LMH_CASE_OUT)
