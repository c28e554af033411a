# routing layers
# Resistance is fitted to run Q's extraction at the slow corner over its longest
# and most critical signal nets. Capacitance is 0.70 of that fit, because the
# global-route estimate counts about 1.3 times the routed length. The fast
# corner reads about 12% high.
set_layer_rc -layer Metal1 -resistance 8.5E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 1.45E-03 -capacitance 1.42E-04
set_layer_rc -layer Metal3 -resistance 1.53E-03 -capacitance 1.69E-04
set_layer_rc -layer Metal4 -resistance 1.01E-03 -capacitance 1.46E-04
set_layer_rc -layer Metal5 -resistance 1.17E-03 -capacitance 1.50E-04
set_layer_rc -layer TopMetal1 -resistance 0.096E-03 -capacitance 1.06E-04

# placement wires
# Signal wires take the extracted figures per unit of Steiner length on the long
# nets, vias and detours included.
set_wire_rc -signal -resistance 1.8E-03 -capacitance 2.3E-04
set_wire_rc -clock -layer Metal4

# vias
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
