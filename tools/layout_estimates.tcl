# Wire estimates from the extraction rules

# Have placement and global-route estimates foretell extraction, so that the clock branches are balanced on the
# wire values that sign-off extracts.
set_extraction_rules_file $::env(RCX_RULES)
