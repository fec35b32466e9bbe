# RESET SYNCHRONISER
# The first flops of the synchroniser and of its acknowledge chain are equal. Merged,
# one flop would feed both chains, so both are kept.
foreach flop {first_stage ack_first} {
  select -assert-count 1 sova_reset_sync*/w:$flop %ci1 sova_reset_sync*/c:* %i
  setattr -set keep 1 sova_reset_sync*/w:$flop %ci1 sova_reset_sync*/c:* %i
}
