# expect: TopMetal2
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.Box(0, 0, 10000, 10000))
