# Kept apart from the port budgets so that timing views can be written without a driving cell.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
