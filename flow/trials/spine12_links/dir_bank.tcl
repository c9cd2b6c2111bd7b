# outline
# The rows hold 7,027 um2 at 77.976 um and grow by 171.45 um2 for each um of width, so the 54% target
# after routing needs W = 77.976 + (A / 0.54 - 7,027) / 171.45, rounded to the site (0.054 um). A is
# the final cell area, which was 1.270 times the synthesized cell area less the arrays on run
# dir_bank-r7 (3,826.2 against 8,631.4 - 5,617.9 um2). The limit of 14,000 um2 allows 81.39 um.
# Synthesis of the trial RTL gives 8,624.5 um2 and 4,656 registers, so A = 1.270 x 3,006.6 = 3,818 um2
# and W = 78.22 um, or 78.246 um on the site grid.
set die_width 78.246

# pin band
# the 102 signal pins of the two-beat links, three tracks apart, take 2.0 to 16.6 um of the east edge
set pin_band_bottom 2.0
set pin_tracks 3

# scan
# two chains of at most half the bank's scan flops, rounded up to the next hundred
set scan_chains 2
set scan_max_length 2400
