# ==============================================================================
# reset_order.toml
# Crossing of the reset order fix
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_cfg.u_second"]
reason = "the host side's reset into the packet engine's reset synchronizer, so that the engine follows the ports into and out of reset"
