4631cdc9feab851eff2e119b21d7ed2f1053d3922416ece6182c3a56fb08b756  debayer_engine.def
