# Test input of flow/models.py: the port load of models_nominal.lib
set_load -pin_load 4.0000 [get_ports {dout}]
