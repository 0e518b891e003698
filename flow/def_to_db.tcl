# A database from a DEF, on the libraries' abstracts

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
