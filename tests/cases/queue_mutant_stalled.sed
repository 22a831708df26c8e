# Output queue mutant: a stalled offer counted when it was taken
s/wave_stalled <= offered & ~link_ready;/wave_stalled <= offered \& link_ready;/
