# Database to DEF

# Write the DEF beside the database
read_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
puts "wrote [file rootname $::env(STAGE_DB)].def"
