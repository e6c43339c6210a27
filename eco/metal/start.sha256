ff0e7e58afbca42a7f8b2bd5d7f28fbe7fe6ca4bf3b01d307beb2c90bdbc67ee  debayer_engine.def
