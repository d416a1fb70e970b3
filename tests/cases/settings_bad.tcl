# Settings with a looser utilization, a small keep-out and too few chains

set core_utilization 0.60
set keepout_size 150.0
set signal_layers Metal2-TopMetal2
set scan_chains 8
