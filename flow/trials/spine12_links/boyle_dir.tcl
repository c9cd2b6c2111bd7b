# 12 um spine and 8 um channels between the columns, with the release's bank turns and spine fence
set spine_width 12.0
set channel_width 12.0
set column_channel_width 8.0
