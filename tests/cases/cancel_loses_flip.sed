s/assign flip = frame_start & swap_armed & ~command_cancel;/assign flip = frame_start \& swap_armed;/
