5b6b86ce098e24864f7f0c0e769ababf9aa598725949cf55b74809b2f636bff4  debayer_engine.def
