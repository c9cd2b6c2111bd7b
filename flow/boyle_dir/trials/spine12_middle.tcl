# 12 um spine, bank 5 turned to the middle channel, so that the north exit carries banks 6 and 7 only
set spine_width 12.0
dict set bank_slots u_bank5 {1 1 middle}
