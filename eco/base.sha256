496c7111f451a8bc6789dbc47de708af55070d0d5b3ca8eeeb4ae7f5782feabd  build/foulard_hdm/7_final.odb
