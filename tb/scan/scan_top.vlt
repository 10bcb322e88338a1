`verilator_config

// the eight partitions share one build
hier_block -module "pvb_bank"
