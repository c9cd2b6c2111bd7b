# 12 um spine, the links as in the release layout
set spine_width 12.0
