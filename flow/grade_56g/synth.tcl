set ::synth_period_ps 853
