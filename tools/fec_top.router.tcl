# Repairs would also buffer nets into and over the engines against
# crosstalk, which no sign-off limit asks for (7,600 buffers at global route).
set_signoff_parts -noise_cures 0
