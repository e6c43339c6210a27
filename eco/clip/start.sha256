60b337bbed01a51065a5ebabc3f77bcfe8da5bbb0941c45e605e73d2f7ee9d32  debayer_engine.def
