ad8531fbaef9f948b4632b18a9ff20c2210fcd0552a9600b0dcbcf0f104d92da  build/flow/larache_rx.odb
