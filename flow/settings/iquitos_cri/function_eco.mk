# release 1.1's RTL patches, in the order make rtl-r11 applies them
FUNCTION_PATCHES = eco/stream_group_chaining.patch eco/reg_bridge_reset.patch
