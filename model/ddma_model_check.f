model/ddma_model_pkg.sv
model/ddma_model_check.sv
