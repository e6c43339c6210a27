f29f15274791d596989284fde146673d7198c3e9125049622474d109da0197d2  debayer_engine.def
