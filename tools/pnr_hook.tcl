set_effort normal

# estimates taken from the extraction rules, so that the tree, placement and
# repair see the delays that extraction will give
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
