# Wire estimates from the extraction rules
# laypnr's own command: after it, placement and global-route estimates follow
# the rules that the final extraction reads, and the platform's layer values
# no longer replace them (-flow).
set_extraction_rules_file -flow $::env(RCX_RULES)
