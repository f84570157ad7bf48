# Wire estimates from the kit's extraction rules, which the router then uses in place of the values
# per layer, so that estimates foretell extraction.
proc use_extraction_estimates {} {
    global platform
    set_extraction_rules_file $platform/IHP_rcx_patterns.rules
}
