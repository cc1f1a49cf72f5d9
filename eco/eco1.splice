# ----------------------------------------------------------------------------
# eco1.splice : kept nets that carry the change of eco1
# ----------------------------------------------------------------------------

# A line names a kept net of the base function and the kept net that takes
# its place at the loads of the base nets carrying it
splice u_slot_table.slot_page_match u_slot_table.slot_merge_term
splice u_walker.reached_level2      u_walker.level2_mark
