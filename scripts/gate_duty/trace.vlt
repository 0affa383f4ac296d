`verilator_config
public_flat_rw -module "jessore_pdet_tb" -var "*"
tracing_off -file "*"
