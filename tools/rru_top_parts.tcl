# The repair's noise cures buffer every net into or over a partition for sharper edges (RSZ-9972), about 18,000
# buffers that only the channels can hold. No limit of the sign-off asks for them, so they are turned off; the setting
# is kept in the database for every later step.
read_db $::env(RRU_DB)
set_signoff_parts -noise_cures 0
set_signoff_parts
write_db $::env(RRU_DB)
