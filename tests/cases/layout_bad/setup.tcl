set macro_halo 2.0
set signal_layers M2-M7
set synchronizer_pattern *first_stage*
