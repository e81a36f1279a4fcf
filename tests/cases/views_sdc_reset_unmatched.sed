s/u_core_reset_sync.first_reg\/D/u_core_reset_sync.first_sync_reg\/D/
