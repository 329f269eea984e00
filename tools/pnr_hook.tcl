# Place-and-route tool settings, sourced by each stage once its design is loaded

# Estimates from the extraction rules
# The platform's single wire value prices every layer alike and leaves out detours, so
# placement repair saw long wires at under two thirds of their extracted load.
set_extraction_rules_file -flow $::rcx_rules

# No buffering against crosstalk
# No sign-off limit asks for it, and at the top it rebuffered most nets over and into the
# banks on global routes, which cost far more setup than it saved.
set_signoff_parts -noise_cures 0

# Trade of area for period in the repairs
# A level that sets repair_area_per_period lets every repair buy a percent of the period
# with that many percent of area, where the tool's own balance stops early.
if {[info exists ::repair_area_per_period]} {
  set_opt_config -area_per_period $::repair_area_per_period
}
