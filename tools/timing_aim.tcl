# Timing, repairs and reports of every stage read the design as sign-off does, with
# crosstalk on long wires. The setting is kept in the database (set_signoff_aim, a
# command of laypnr's own).
set_signoff_aim
