# Arrays are mapped to word flops before synth, with no wide ports. Synth's
# memory_share and opt_mem_widen would regroup them (lines in cpl_tracker,
# 64 words of 9 bits, becomes 16 of 36), and the flops would lose their RTL
# names.
yosys proc
memory -nowiden
