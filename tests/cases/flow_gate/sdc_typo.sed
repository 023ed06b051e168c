# Expect: not found
s/access_read_data\*}\]$/access_read_data* verdict_ready}]/
