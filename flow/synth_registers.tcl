source [file join [file dirname [info script]] synth_memories.tcl]

# Registers with an equal twin stay apart
# Synthesis would merge each of these flops with a flop of equal next state (opt_merge) or fold
# its sign-extension bits into the bit below (wreduce). The sign-off proof against the RTL cannot
# pair the registers that disappear, so every register that reads them fails there. Single-bit
# flops are out of wreduce's reach, and keep stops opt_merge. A name that no longer finds a flop
# stops synthesis, so that a renamed register cannot drop out of the list unseen.
set twin_registers {
  *.bias_q ql_delay* mp_ql* mp_n* prev_ql* c_ps* c_u_ps* c_u_mpp* c_u_step* pc3_step* pc4_step*
  pc5_step* pc5_up* pc5_down* mul_factor stage1_ac* ac_keep* stream_complete filling
}

foreach name $twin_registers {
  select -set twins */w:$name %ci1:+\[Q\] t:\$*dff* %i
  if {[tee -q -s result.string select -list @twins] eq ""} {
    error "no flop drives a wire named $name"
  }
  setattr -set keep 1 @twins
  simplemap @twins
}

select -clear
