# Top floorplan settings of laypnr

# Leave out the repairs against crosstalk on resets and block inputs. No
# sign-off limit asks for them, and on the global routes their buffer
# chains took up to 5 ns of recovery from the memory domain's reset along
# the strip. The database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
