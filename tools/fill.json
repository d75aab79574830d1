{
  "grid": 0.005,
  "step": 6.4,
  "window": 409.6,
  "edge": 10,
  "seal": "39/0",
  "layers": [
    {
      "name": "Metal2",
      "fill": "10/22",
      "drawn": ["10/0", "10/2", "10/29"],
      "least": 0.6,
      "most": 0.75,
      "space": 1.2,
      "keep_off": [[1, "10/23"]],
      "plans": [[[1, 5, 5]]]
    },
    {
      "name": "Metal3",
      "fill": "30/22",
      "drawn": ["30/0", "30/2", "30/29"],
      "least": 0.45,
      "most": 0.75,
      "space": 1.2,
      "keep_off": [[1, "30/23"]],
      "plans": [[[1, 5, 5]]]
    },
    {
      "name": "Metal4",
      "fill": "50/22",
      "drawn": ["50/0", "50/2", "50/29"],
      "least": 0.45,
      "most": 0.75,
      "space": 1.2,
      "keep_off": [[1, "50/23"]],
      "plans": [[[1, 5, 5]]]
    },
    {
      "name": "Metal5",
      "fill": "67/22",
      "drawn": ["67/0", "67/2", "67/29"],
      "least": 0.45,
      "most": 0.75,
      "space": 1.2,
      "keep_off": [[1, "67/23"]],
      "plans": [[[1, 5, 5]]]
    },
    {
      "name": "TopMetal1",
      "fill": "126/22",
      "drawn": ["126/0", "126/2"],
      "least": 0.3,
      "most": 0.7,
      "space": 3,
      "keep_off": [[1, "126/23"], [3, "9/0"]],
      "plans": [[[1, 3.4, 3.4]]]
    },
    {
      "name": "TopMetal2",
      "fill": "134/22",
      "drawn": ["134/0", "134/2"],
      "least": 0.3,
      "most": 0.7,
      "space": 3,
      "keep_off": [[1, "134/23"], [3, "9/0"]],
      "plans": [[[1, 3.4, 3.4]]]
    }
  ]
}
