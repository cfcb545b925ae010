# Nominal extraction of the routed block for the hand-off SPEF, as the sign-off extracts

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_spef: setting $name is not given"
    }
    return $::env($name)
}

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def [setting SPEF_DEF]

# The technology LEF gives the cuts no resistance, so the extraction would
# count every via as a short. These are the values the sign-off takes for
# its drop analysis and extraction, in ohms a cut.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting SPEF_OUT]
