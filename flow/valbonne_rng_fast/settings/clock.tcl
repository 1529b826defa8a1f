# The fold banks' reads set the grade's period, so their SRAMs lead the capture registers by more
# than in the base grade. Routed, the leads come out near 0.2 ns, and the SRAM pins stay later than
# the earliest registers, so the skew is not raised.
set ::clock(sram_lead) 0.10
