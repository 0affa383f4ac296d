`verilator_config
public_flat_rw -module "jessore_pdet_tb" -var "*"
public_flat_rw -module "pdet_power_tb" -var "*"
