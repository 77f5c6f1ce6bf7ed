# Functional constraints behind a source line, out of reach of the model's copy
set mode_sdc {func tests/cases/views_model_driven.sdc}
