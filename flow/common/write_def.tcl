# Database to DEF, for the open tools and sign-off. Settings: DB_FILE, DEF_FILE.
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
