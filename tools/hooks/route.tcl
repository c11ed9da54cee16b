# Routing stage options of laypnr

# Estimates on global routes foretell the slow corner's extraction, which the ECO stage
# repairs on. On the platform's wire values the routed clock tree arrived 0.044 ns later
# than its estimate on average (run 010).
set_extraction_rules_file $slow_rules
