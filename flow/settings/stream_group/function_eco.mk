# release 1.1's RTL patches, in the order make rtl-r11 applies them
FUNCTION_PATCHES = eco/stream_group_chaining.patch eco/reg_bridge_reset.patch

# keep hooks of the match, downstream first, and the names that differ in the base
HOOK_PATCH = eco/hooks/stream_group_r11.patch
BASE_HOOK_PATCH = eco/hooks/stream_group_base.patch
HOOKS = read_grant,read_any,read_select,stale_skip,skip_ready,head_segment
HOOK_ALIASES = head_segment=chained_head
HOOK_SELECTIVE = u_buffer_manager.present=u_buffer_manager.chained_any

# registers drawn leaning to the values under which the reader takes the segment being written
HOOK_BIAS = chain_count=0,filling=1,stream_error=0,u_buffer_manager.flush_left=0,offset\[5\]=0

# repair: the new cells are sized first, alone; later rounds size and swap but add no
# buffers; then each base cell that the repair resized takes its release 1.0 size and place
# again where setup stays at or above 15 ps (or the slack reached, if less) and hold at or
# above half its margin, which keeps the change count within the partition's 2%
ECO_SIZE_DRIVERS = 0
ECO_ROUND_OPTIONS = -skip_buffering
ECO_RESTORE_FLOOR = 15
