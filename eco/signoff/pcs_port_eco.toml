include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml", "signoff/pcs_port_checks.toml", "signoff/pcs_port_common.toml"]
design = "designs/pcs_port_eco.json"
patience = 3

# Functional ECO 1 on release 1.0: the patched RTL resynthesized, and the ECO layout
[files]
synth = "build/eco/pcs_port/synth.v"
odb = "build/eco/pcs_port/final.odb"
gds = "build/eco/pcs_port/final.gds"

# MEMORIES
# The models as the ECO's bench patch leaves them
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/macros/fakeregfile_32x46.v"]

# the top's log SRAM, for the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/macros/fakeram_256x64.v"]

# RELEASE 1.0 KEPT
# The fill is removed ahead of the edit, so that the new cells find sites beside their loads,
# and placed again by the finish stage; the frozen check does not count fill. The cells that
# the edit removes are named below.
[frozen]
start = "build/pcs_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# BEGIN except, written by eco/frozen_except.py from the edit's report
except = [
    "place605",
    "place625",
    "u_lane0/u_rx_aligner/_5063_",
    "u_lane0/u_rx_aligner/_5064_",
    "u_lane0/u_rx_aligner/_5066_",
    "u_lane0/u_rx_aligner/_5067_",
    "u_lane0/u_rx_aligner/_5073_",
    "u_lane0/u_rx_aligner/_5075_",
    "u_lane0/u_rx_aligner/_5090_",
    "u_lane0/u_rx_aligner/_5091_",
    "u_lane0/u_rx_aligner/_5092_",
    "u_lane0/u_rx_aligner/_5094_",
    "u_lane0/u_rx_aligner/_5095_",
    "u_lane0/u_rx_aligner/_5096_",
    "u_lane0/u_rx_aligner/_5100_",
    "u_lane0/u_rx_aligner/_5101_",
    "u_lane0/u_rx_aligner/_5102_",
    "u_lane0/u_rx_aligner/_5107_",
    "u_lane0/u_rx_aligner/_5108_",
    "u_lane0/u_rx_aligner/_5112_",
    "u_lane0/u_rx_aligner/_5113_",
    "u_lane0/u_rx_aligner/_5114_",
    "u_lane0/u_rx_aligner/_5116_",
    "u_lane0/u_rx_aligner/_5117_",
    "u_lane0/u_rx_aligner/_5118_",
    "u_lane0/u_rx_aligner/_5119_",
    "u_lane0/u_rx_aligner/_5120_",
    "u_lane0/u_rx_aligner/_5121_",
    "u_lane0/u_rx_aligner/_5123_",
    "u_lane0/u_rx_aligner/_5124_",
    "u_lane0/u_rx_aligner/_5125_",
    "u_lane0/u_rx_aligner/_5126_",
    "u_lane0/u_rx_aligner/_5133_",
    "u_lane0/u_rx_aligner/_5134_",
    "u_lane0/u_rx_aligner/_5135_",
    "u_lane0/u_rx_aligner/_5139_",
    "u_lane0/u_rx_aligner/_5140_",
    "u_lane0/u_rx_aligner/_5143_",
    "u_lane0/u_rx_aligner/_5144_",
    "u_lane0/u_rx_aligner/_5145_",
    "u_lane0/u_rx_aligner/_5146_",
    "u_lane0/u_rx_aligner/_5148_",
    "u_lane0/u_rx_aligner/_5149_",
    "u_lane0/u_rx_aligner/_5152_",
    "u_lane0/u_rx_aligner/_5153_",
    "u_lane0/u_rx_aligner/_5154_",
    "u_lane0/u_rx_aligner/_5155_",
    "u_lane0/u_rx_aligner/_5156_",
    "u_lane0/u_rx_aligner/_5157_",
    "u_lane0/u_rx_aligner/_5158_",
    "u_lane0/u_rx_aligner/_5159_",
    "u_lane0/u_rx_aligner/_5160_",
    "u_lane0/u_rx_aligner/_5161_",
    "u_lane0/u_rx_aligner/_5162_",
    "u_lane0/u_rx_aligner/_5163_",
    "u_lane0/u_rx_aligner/_5164_",
    "u_lane0/u_rx_aligner/_5165_",
    "u_lane0/u_rx_aligner/_5169_",
    "u_lane0/u_rx_aligner/_5170_",
    "u_lane0/u_rx_aligner/_5171_",
    "u_lane0/u_rx_aligner/_5172_",
    "u_lane0/u_rx_aligner/_5210_",
    "u_lane0/u_rx_aligner/_5211_",
    "u_lane0/u_rx_aligner/_5213_",
    "u_lane0/u_rx_aligner/_5214_",
    "u_lane0/u_rx_aligner/_5215_",
    "u_lane0/u_rx_aligner/_5216_",
    "u_lane0/u_rx_aligner/_5217_",
    "u_lane0/u_rx_aligner/_5218_",
    "u_lane0/u_rx_aligner/_5219_",
    "u_lane0/u_rx_aligner/_5220_",
    "u_lane0/u_rx_aligner/_5224_",
    "u_lane0/u_rx_aligner/_5225_",
    "u_lane0/u_rx_aligner/_5226_",
    "u_lane0/u_rx_aligner/_5227_",
    "u_lane0/u_rx_aligner/_5229_",
    "u_lane0/u_rx_aligner/_5230_",
    "u_lane0/u_rx_aligner/_5232_",
    "u_lane0/u_rx_aligner/_5233_",
    "u_lane0/u_rx_aligner/_5234_",
    "u_lane0/u_rx_aligner/_5235_",
    "u_lane0/u_rx_aligner/_5237_",
    "u_lane0/u_rx_aligner/_5238_",
    "u_lane0/u_rx_aligner/_5239_",
    "u_lane0/u_rx_aligner/_5240_",
    "u_lane0/u_rx_aligner/_5241_",
    "u_lane0/u_rx_aligner/_5242_",
    "u_lane0/u_rx_aligner/_5243_",
    "u_lane0/u_rx_aligner/_5244_",
    "u_lane0/u_rx_aligner/_5245_",
    "u_lane0/u_rx_aligner/_5246_",
    "u_lane0/u_rx_aligner/_5247_",
    "u_lane0/u_rx_aligner/_5248_",
    "u_lane0/u_rx_aligner/_5249_",
    "u_lane0/u_rx_aligner/_5250_",
    "u_lane0/u_rx_aligner/_5251_",
    "u_lane0/u_rx_aligner/_5252_",
    "u_lane0/u_rx_aligner/_5253_",
    "u_lane0/u_rx_aligner/_5254_",
    "u_lane0/u_rx_aligner/_5256_",
    "u_lane0/u_rx_aligner/_5257_",
    "u_lane0/u_rx_aligner/_5258_",
    "u_lane0/u_rx_aligner/_5260_",
    "u_lane0/u_rx_aligner/_5263_",
    "u_lane0/u_rx_aligner/_5264_",
    "u_lane0/u_rx_aligner/_5266_",
    "u_lane0/u_rx_aligner/_5267_",
    "u_lane0/u_rx_aligner/_5268_",
    "u_lane0/u_rx_aligner/_5269_",
    "u_lane0/u_rx_aligner/_5270_",
    "u_lane0/u_rx_aligner/_5271_",
    "u_lane0/u_rx_aligner/_5272_",
    "u_lane0/u_rx_aligner/_5273_",
    "u_lane0/u_rx_aligner/_5274_",
    "u_lane0/u_rx_aligner/_5275_",
    "u_lane0/u_rx_aligner/_5276_",
    "u_lane0/u_rx_aligner/_5277_",
    "u_lane0/u_rx_aligner/_5278_",
    "u_lane0/u_rx_aligner/_5279_",
    "u_lane0/u_rx_aligner/_5280_",
    "u_lane0/u_rx_aligner/_5281_",
    "u_lane0/u_rx_aligner/_5282_",
    "u_lane0/u_rx_aligner/_5283_",
    "u_lane0/u_rx_aligner/_5286_",
    "u_lane0/u_rx_aligner/_5287_",
    "u_lane0/u_rx_aligner/_5288_",
    "u_lane0/u_rx_aligner/_5289_",
    "u_lane0/u_rx_aligner/_5290_",
    "u_lane0/u_rx_aligner/_5291_",
    "u_lane0/u_rx_aligner/_5292_",
    "u_lane0/u_rx_aligner/_5293_",
    "u_lane0/u_rx_aligner/_5294_",
    "u_lane0/u_rx_aligner/_5295_",
    "u_lane0/u_rx_aligner/_5296_",
    "u_lane0/u_rx_aligner/_5297_",
    "u_lane0/u_rx_aligner/_5298_",
    "u_lane0/u_rx_aligner/_5299_",
    "u_lane0/u_rx_aligner/_5300_",
    "u_lane0/u_rx_aligner/_5301_",
    "u_lane0/u_rx_aligner/_5302_",
    "u_lane0/u_rx_aligner/_5303_",
    "u_lane0/u_rx_aligner/_5304_",
    "u_lane0/u_rx_aligner/_5305_",
    "u_lane0/u_rx_aligner/_5307_",
    "u_lane0/u_rx_aligner/_5308_",
    "u_lane0/u_rx_aligner/_5309_",
    "u_lane0/u_rx_aligner/_5310_",
    "u_lane0/u_rx_aligner/_5312_",
    "u_lane0/u_rx_aligner/_5313_",
    "u_lane0/u_rx_aligner/_5314_",
    "u_lane0/u_rx_aligner/_5315_",
    "u_lane0/u_rx_aligner/_5316_",
    "u_lane0/u_rx_aligner/_5317_",
    "u_lane0/u_rx_aligner/_5318_",
    "u_lane0/u_rx_aligner/_5319_",
    "u_lane0/u_rx_aligner/_5320_",
    "u_lane0/u_rx_aligner/_5321_",
    "u_lane0/u_rx_aligner/_5322_",
    "u_lane0/u_rx_aligner/_5323_",
    "u_lane0/u_rx_aligner/_5324_",
    "u_lane0/u_rx_aligner/_5325_",
    "u_lane0/u_rx_aligner/_5330_",
    "u_lane0/u_rx_aligner/_5331_",
    "u_lane0/u_rx_aligner/_5332_",
    "u_lane0/u_rx_aligner/_5334_",
    "u_lane0/u_rx_aligner/_5335_",
    "u_lane0/u_rx_aligner/_5336_",
    "u_lane0/u_rx_aligner/_5337_",
    "u_lane0/u_rx_aligner/_5338_",
    "u_lane0/u_rx_aligner/_5339_",
    "u_lane0/u_rx_aligner/_5340_",
    "u_lane0/u_rx_aligner/_5341_",
    "u_lane0/u_rx_aligner/_5342_",
    "u_lane0/u_rx_aligner/_5343_",
    "u_lane0/u_rx_aligner/_5344_",
    "u_lane0/u_rx_aligner/_5345_",
    "u_lane0/u_rx_aligner/_5346_",
    "u_lane0/u_rx_aligner/_5347_",
    "u_lane0/u_rx_aligner/_5349_",
    "u_lane0/u_rx_aligner/_5350_",
    "u_lane0/u_rx_aligner/_5351_",
    "u_lane0/u_rx_aligner/_5352_",
    "u_lane0/u_rx_aligner/_5354_",
    "u_lane0/u_rx_aligner/_5355_",
    "u_lane0/u_rx_aligner/_5357_",
    "u_lane0/u_rx_aligner/_5358_",
    "u_lane0/u_rx_aligner/_5359_",
    "u_lane0/u_rx_aligner/_5360_",
    "u_lane0/u_rx_aligner/_5361_",
    "u_lane0/u_rx_aligner/_5362_",
    "u_lane0/u_rx_aligner/_5363_",
    "u_lane0/u_rx_aligner/_5364_",
    "u_lane0/u_rx_aligner/_5365_",
    "u_lane0/u_rx_aligner/_5369_",
    "u_lane0/u_rx_aligner/_5371_",
    "u_lane0/u_rx_aligner/_5372_",
    "u_lane0/u_rx_aligner/_5373_",
    "u_lane0/u_rx_aligner/_5374_",
    "u_lane0/u_rx_aligner/_5375_",
    "u_lane0/u_rx_aligner/_5376_",
    "u_lane0/u_rx_aligner/_5377_",
    "u_lane0/u_rx_aligner/_5378_",
    "u_lane0/u_rx_aligner/_5379_",
    "u_lane0/u_rx_aligner/_5382_",
    "u_lane0/u_rx_aligner/_5383_",
    "u_lane0/u_rx_aligner/_5384_",
    "u_lane0/u_rx_aligner/_5385_",
    "u_lane0/u_rx_aligner/_5386_",
    "u_lane0/u_rx_aligner/_5387_",
    "u_lane0/u_rx_aligner/_5390_",
    "u_lane0/u_rx_aligner/_5391_",
    "u_lane0/u_rx_aligner/_5392_",
    "u_lane0/u_rx_aligner/_5393_",
    "u_lane0/u_rx_aligner/_5394_",
    "u_lane0/u_rx_aligner/_5395_",
    "u_lane0/u_rx_aligner/_5396_",
    "u_lane0/u_rx_aligner/_5397_",
    "u_lane0/u_rx_aligner/_5400_",
    "u_lane0/u_rx_aligner/_5402_",
    "u_lane0/u_rx_aligner/_5403_",
    "u_lane0/u_rx_aligner/_5404_",
    "u_lane0/u_rx_aligner/_5405_",
    "u_lane0/u_rx_aligner/_5406_",
    "u_lane0/u_rx_aligner/_5407_",
    "u_lane0/u_rx_aligner/_5409_",
    "u_lane0/u_rx_aligner/_5411_",
    "u_lane0/u_rx_aligner/_5412_",
    "u_lane0/u_rx_aligner/_5413_",
    "u_lane0/u_rx_aligner/_5414_",
    "u_lane0/u_rx_aligner/_5415_",
    "u_lane0/u_rx_aligner/_5416_",
    "u_lane0/u_rx_aligner/_5417_",
    "u_lane0/u_rx_aligner/_5418_",
    "u_lane0/u_rx_aligner/_5420_",
    "u_lane0/u_rx_aligner/_5421_",
    "u_lane0/u_rx_aligner/_5422_",
    "u_lane0/u_rx_aligner/_5423_",
    "u_lane0/u_rx_aligner/_5424_",
    "u_lane0/u_rx_aligner/_5439_",
    "u_lane0/u_rx_aligner/_5440_",
    "u_lane0/u_rx_aligner/_5447_",
    "u_lane0/u_rx_aligner/_5448_",
    "u_lane0/u_rx_aligner/_5458_",
    "u_lane0/u_rx_aligner/_5459_",
    "u_lane0/u_rx_aligner/_5464_",
    "u_lane0/u_rx_aligner/_5465_",
    "u_lane0/u_rx_aligner/_5469_",
    "u_lane0/u_rx_aligner/_5470_",
    "u_lane0/u_rx_aligner/_5475_",
    "u_lane0/u_rx_aligner/_5479_",
    "u_lane0/u_rx_aligner/_5480_",
    "u_lane0/u_rx_aligner/_5485_",
    "u_lane0/u_rx_aligner/_5486_",
    "u_lane0/u_rx_aligner/_5487_",
    "u_lane0/u_rx_aligner/_5491_",
    "u_lane0/u_rx_aligner/_5492_",
    "u_lane0/u_rx_aligner/_5498_",
    "u_lane0/u_rx_aligner/_5499_",
    "u_lane0/u_rx_aligner/_5509_",
    "u_lane0/u_rx_aligner/_5510_",
    "u_lane0/u_rx_aligner/_5512_",
    "u_lane0/u_rx_aligner/_5523_",
    "u_lane0/u_rx_aligner/_5525_",
    "u_lane0/u_rx_aligner/_5526_",
    "u_lane0/u_rx_aligner/_5533_",
    "u_lane0/u_rx_aligner/_5534_",
    "u_lane0/u_rx_aligner/_5535_",
    "u_lane0/u_rx_aligner/_5536_",
    "u_lane0/u_rx_aligner/_5537_",
    "u_lane0/u_rx_aligner/_5539_",
    "u_lane0/u_rx_aligner/_5540_",
    "u_lane0/u_rx_aligner/_5541_",
    "u_lane0/u_rx_aligner/_5542_",
    "u_lane0/u_rx_aligner/_5543_",
    "u_lane0/u_rx_aligner/_5544_",
    "u_lane0/u_rx_aligner/_5546_",
    "u_lane0/u_rx_aligner/_5547_",
    "u_lane0/u_rx_aligner/_5548_",
    "u_lane0/u_rx_aligner/_5549_",
    "u_lane0/u_rx_aligner/_5550_",
    "u_lane0/u_rx_aligner/_5551_",
    "u_lane0/u_rx_aligner/_5552_",
    "u_lane0/u_rx_aligner/_5553_",
    "u_lane0/u_rx_aligner/_5554_",
    "u_lane0/u_rx_aligner/_5555_",
    "u_lane0/u_rx_aligner/_5556_",
    "u_lane0/u_rx_aligner/_5562_",
    "u_lane0/u_rx_aligner/_5563_",
    "u_lane0/u_rx_aligner/_5564_",
    "u_lane0/u_rx_aligner/_5565_",
    "u_lane0/u_rx_aligner/_5567_",
    "u_lane0/u_rx_aligner/_5568_",
    "u_lane0/u_rx_aligner/_5569_",
    "u_lane0/u_rx_aligner/_5570_",
    "u_lane0/u_rx_aligner/_5571_",
    "u_lane0/u_rx_aligner/_5572_",
    "u_lane0/u_rx_aligner/_5575_",
    "u_lane0/u_rx_aligner/_5576_",
    "u_lane0/u_rx_aligner/_5577_",
    "u_lane0/u_rx_aligner/_5578_",
    "u_lane0/u_rx_aligner/_5581_",
    "u_lane0/u_rx_aligner/_5582_",
    "u_lane0/u_rx_aligner/_5583_",
    "u_lane0/u_rx_aligner/_5584_",
    "u_lane0/u_rx_aligner/_5588_",
    "u_lane0/u_rx_aligner/_5589_",
    "u_lane0/u_rx_aligner/_5590_",
    "u_lane0/u_rx_aligner/_5591_",
    "u_lane0/u_rx_aligner/_5592_",
    "u_lane0/u_rx_aligner/_5593_",
    "u_lane0/u_rx_aligner/_5594_",
    "u_lane0/u_rx_aligner/_5595_",
    "u_lane0/u_rx_aligner/_5596_",
    "u_lane0/u_rx_aligner/_5600_",
    "u_lane0/u_rx_aligner/_5601_",
    "u_lane0/u_rx_aligner/_5602_",
    "u_lane0/u_rx_aligner/_5603_",
    "u_lane0/u_rx_aligner/_5604_",
    "u_lane0/u_rx_aligner/_5605_",
    "u_lane0/u_rx_aligner/_5609_",
    "u_lane0/u_rx_aligner/_5610_",
    "u_lane0/u_rx_aligner/_5613_",
    "u_lane0/u_rx_aligner/_5614_",
    "u_lane0/u_rx_aligner/_5615_",
    "u_lane0/u_rx_aligner/_5616_",
    "u_lane0/u_rx_aligner/_5617_",
    "u_lane0/u_rx_aligner/_5618_",
    "u_lane0/u_rx_aligner/_5619_",
    "u_lane0/u_rx_aligner/_5620_",
    "u_lane0/u_rx_aligner/_5624_",
    "u_lane0/u_rx_aligner/_5625_",
    "u_lane0/u_rx_aligner/_5628_",
    "u_lane0/u_rx_aligner/_5630_",
    "u_lane0/u_rx_aligner/_5631_",
    "u_lane0/u_rx_aligner/_5632_",
    "u_lane0/u_rx_aligner/_5633_",
    "u_lane0/u_rx_aligner/_5634_",
    "u_lane0/u_rx_aligner/_5635_",
    "u_lane0/u_rx_aligner/_5636_",
    "u_lane0/u_rx_aligner/_5640_",
    "u_lane0/u_rx_aligner/_5641_",
    "u_lane0/u_rx_aligner/_5644_",
    "u_lane0/u_rx_aligner/_5645_",
    "u_lane0/u_rx_aligner/_5646_",
    "u_lane0/u_rx_aligner/_5647_",
    "u_lane0/u_rx_aligner/_5648_",
    "u_lane0/u_rx_aligner/_5649_",
    "u_lane0/u_rx_aligner/_5653_",
    "u_lane0/u_rx_aligner/_5654_",
    "u_lane0/u_rx_aligner/_5655_",
    "u_lane0/u_rx_aligner/_5656_",
    "u_lane0/u_rx_aligner/_5657_",
    "u_lane0/u_rx_aligner/_5658_",
    "u_lane0/u_rx_aligner/_5659_",
    "u_lane0/u_rx_aligner/_5660_",
    "u_lane0/u_rx_aligner/_5662_",
    "u_lane0/u_rx_aligner/_5663_",
    "u_lane0/u_rx_aligner/_5667_",
    "u_lane0/u_rx_aligner/_5668_",
    "u_lane0/u_rx_aligner/_5669_",
    "u_lane0/u_rx_aligner/_5670_",
    "u_lane0/u_rx_aligner/_5671_",
    "u_lane0/u_rx_aligner/_5673_",
    "u_lane0/u_rx_aligner/_5674_",
    "u_lane0/u_rx_aligner/_5675_",
    "u_lane0/u_rx_aligner/_5676_",
    "u_lane0/u_rx_aligner/_5680_",
    "u_lane0/u_rx_aligner/_5681_",
    "u_lane0/u_rx_aligner/_5686_",
    "u_lane0/u_rx_aligner/_5687_",
    "u_lane0/u_rx_aligner/_5688_",
    "u_lane0/u_rx_aligner/_5689_",
    "u_lane0/u_rx_aligner/_5693_",
    "u_lane0/u_rx_aligner/_5694_",
    "u_lane0/u_rx_aligner/_5695_",
    "u_lane0/u_rx_aligner/_5696_",
    "u_lane0/u_rx_aligner/_5704_",
    "u_lane0/u_rx_aligner/_5705_",
    "u_lane0/u_rx_aligner/_5706_",
    "u_lane0/u_rx_aligner/_5707_",
    "u_lane0/u_rx_aligner/_5710_",
    "u_lane0/u_rx_aligner/_5711_",
    "u_lane0/u_rx_aligner/_5712_",
    "u_lane0/u_rx_aligner/_5713_",
    "u_lane0/u_rx_aligner/_5714_",
    "u_lane0/u_rx_aligner/_5715_",
    "u_lane0/u_rx_aligner/_5716_",
    "u_lane0/u_rx_aligner/_5717_",
    "u_lane0/u_rx_aligner/_5718_",
    "u_lane0/u_rx_aligner/_5719_",
    "u_lane0/u_rx_aligner/_5721_",
    "u_lane0/u_rx_aligner/_5722_",
    "u_lane0/u_rx_aligner/_5723_",
    "u_lane0/u_rx_aligner/_5724_",
    "u_lane0/u_rx_aligner/_5725_",
    "u_lane0/u_rx_aligner/_5726_",
    "u_lane0/u_rx_aligner/_5727_",
    "u_lane0/u_rx_aligner/_5728_",
    "u_lane0/u_rx_aligner/_5729_",
    "u_lane0/u_rx_aligner/_5732_",
    "u_lane0/u_rx_aligner/_5733_",
    "u_lane0/u_rx_aligner/_5734_",
    "u_lane0/u_rx_aligner/_5735_",
    "u_lane0/u_rx_aligner/_5741_",
    "u_lane0/u_rx_aligner/_5742_",
    "u_lane0/u_rx_aligner/_5743_",
    "u_lane0/u_rx_aligner/_5748_",
    "u_lane0/u_rx_aligner/_5749_",
    "u_lane0/u_rx_aligner/_5750_",
    "u_lane0/u_rx_aligner/_5751_",
    "u_lane0/u_rx_aligner/_5752_",
    "u_lane0/u_rx_aligner/_5757_",
    "u_lane0/u_rx_aligner/_5758_",
    "u_lane0/u_rx_aligner/_5759_",
    "u_lane0/u_rx_aligner/_5763_",
    "u_lane0/u_rx_aligner/_5764_",
    "u_lane0/u_rx_aligner/_7079_",
    "u_lane0/u_rx_aligner/_7081_",
    "u_lane0/u_rx_aligner/_7082_",
    "u_lane0/u_rx_aligner/_7085_",
    "u_lane0/u_rx_aligner/_7086_",
    "u_lane0/u_rx_aligner/_7088_",
    "u_lane0/u_rx_aligner/_7089_",
    "u_lane0/u_rx_aligner/_7276_",
    "u_lane0/u_rx_aligner/_7277_",
    "u_lane0/u_rx_aligner/_7278_",
    "u_lane0/u_rx_aligner/_7279_",
    "u_lane0/u_rx_aligner/_7280_",
    "u_lane0/u_rx_aligner/_7281_",
    "u_lane0/u_rx_aligner/_7282_",
    "u_lane0/u_rx_aligner/_7283_",
    "u_lane0/u_rx_aligner/_7284_",
    "u_lane0/u_rx_aligner/_7285_",
    "u_lane0/u_rx_aligner/_7286_",
    "u_lane0/u_rx_aligner/_7288_",
    "u_lane0/u_rx_aligner/_7289_",
    "u_lane0/u_rx_aligner/_7290_",
    "u_lane0/u_rx_aligner/_7291_",
    "u_lane0/u_rx_aligner/_7293_",
    "u_lane0/u_rx_aligner/_7294_",
    "u_lane0/u_rx_aligner/_7309_",
    "u_lane0/u_rx_aligner/_7314_",
    "u_lane0/u_rx_aligner/_7316_",
    "u_lane0/u_rx_aligner/_7317_",
    "u_lane0/u_rx_aligner/_7327_",
    "u_lane0/u_rx_aligner/_7328_",
    "u_lane0/u_rx_aligner/_7329_",
    "u_lane0/u_rx_aligner/_7330_",
    "u_lane0/u_rx_aligner/_7336_",
    "u_lane0/u_rx_aligner/_7337_",
    "u_lane0/u_rx_aligner/_7341_",
    "u_lane0/u_rx_aligner/_7342_",
    "u_lane0/u_rx_aligner/_7343_",
    "u_lane0/u_rx_aligner/_7344_",
    "u_lane0/u_rx_aligner/_7345_",
    "u_lane0/u_rx_aligner/_7346_",
    "u_lane0/u_rx_aligner/_7347_",
    "u_lane0/u_rx_aligner/_7348_",
    "u_lane0/u_rx_aligner/_7349_",
    "u_lane0/u_rx_aligner/_7350_",
    "u_lane0/u_rx_aligner/_7351_",
    "u_lane0/u_rx_aligner/_7352_",
    "u_lane0/u_rx_aligner/_7353_",
    "u_lane0/u_rx_aligner/_7354_",
    "u_lane0/u_rx_aligner/_7355_",
    "u_lane0/u_rx_aligner/_7356_",
    "u_lane0/u_rx_aligner/_7357_",
    "u_lane0/u_rx_aligner/_7358_",
    "u_lane0/u_rx_aligner/_7359_",
    "u_lane0/u_rx_aligner/_7360_",
    "u_lane0/u_rx_aligner/_7361_",
    "u_lane0/u_rx_aligner/_7362_",
    "u_lane0/u_rx_aligner/_7363_",
    "u_lane0/u_rx_aligner/_7364_",
    "u_lane0/u_rx_aligner/_7365_",
    "u_lane0/u_rx_aligner/_7366_",
    "u_lane0/u_rx_aligner/_7367_",
    "u_lane0/u_rx_aligner/_7368_",
    "u_lane0/u_rx_aligner/_7369_",
    "u_lane0/u_rx_aligner/_7370_",
    "u_lane0/u_rx_aligner/_7371_",
    "u_lane0/u_rx_aligner/_7373_",
    "u_lane0/u_rx_aligner/_7374_",
    "u_lane0/u_rx_aligner/_7375_",
    "u_lane0/u_rx_aligner/_7376_",
    "u_lane0/u_rx_aligner/_7377_",
    "u_lane0/u_rx_aligner/_7378_",
    "u_lane0/u_rx_aligner/_7379_",
    "u_lane0/u_rx_aligner/_7380_",
    "u_lane0/u_rx_aligner/_7381_",
    "u_lane0/u_rx_aligner/_7382_",
    "u_lane0/u_rx_aligner/_7384_",
    "u_lane0/u_rx_aligner/_7386_",
    "u_lane0/u_rx_aligner/_7387_",
    "u_lane0/u_rx_aligner/_7388_",
    "u_lane0/u_rx_aligner/_7390_",
    "u_lane0/u_rx_aligner/_7392_",
    "u_lane0/u_rx_aligner/_7393_",
    "u_lane0/u_rx_aligner/_7394_",
    "u_lane0/u_rx_aligner/_7395_",
    "u_lane0/u_rx_aligner/_7396_",
    "u_lane0/u_rx_aligner/_7397_",
    "u_lane0/u_rx_aligner/_7634_",
    "u_lane0/u_rx_aligner/_7635_",
    "u_lane0/u_rx_aligner/_7636_",
    "u_lane0/u_rx_aligner/_7637_",
    "u_lane0/u_rx_aligner/_7704_",
    "u_lane0/u_rx_aligner/_7705_",
    "u_lane0/u_rx_aligner/_7706_",
    "u_lane0/u_rx_aligner/_7707_",
    "u_lane0/u_rx_aligner/_7708_",
    "u_lane0/u_rx_aligner/_7709_",
    "u_lane0/u_rx_aligner/_7710_",
    "u_lane0/u_rx_aligner/_7711_",
    "u_lane0/u_rx_aligner/_7712_",
    "u_lane0/u_rx_aligner/_7713_",
    "u_lane0/u_rx_aligner/_7715_",
    "u_lane0/u_rx_aligner/_7716_",
    "u_lane0/u_rx_aligner/_7717_",
    "u_lane0/u_rx_aligner/_7718_",
    "u_lane0/u_rx_aligner/_7719_",
    "u_lane0/u_rx_aligner/_7720_",
    "u_lane0/u_rx_aligner/_7721_",
    "u_lane0/u_rx_aligner/_7722_",
    "u_lane0/u_rx_aligner/_7723_",
    "u_lane0/u_rx_aligner/_7724_",
    "u_lane0/u_rx_aligner/_7725_",
    "u_lane0/u_rx_aligner/_7726_",
    "u_lane0/u_rx_aligner/_7727_",
    "u_lane0/u_rx_aligner/_7728_",
    "u_lane0/u_rx_aligner/_7729_",
    "u_lane0/u_rx_aligner/_7730_",
    "u_lane0/u_rx_aligner/_7731_",
    "u_lane0/u_rx_aligner/_7732_",
    "u_lane0/u_rx_aligner/_7733_",
    "u_lane0/u_rx_aligner/_7739_",
    "u_lane0/u_rx_aligner/_7865_",
    "u_lane0/u_rx_aligner/_7867_",
    "u_lane0/u_rx_aligner/_7870_",
    "u_lane0/u_rx_aligner/_7871_",
    "u_lane0/u_rx_aligner/_7872_",
    "u_lane0/u_rx_aligner/_7876_",
    "u_lane0/u_rx_aligner/_7888_",
    "u_lane0/u_rx_aligner/_7892_",
    "u_lane0/u_rx_aligner/_7896_",
    "u_lane0/u_rx_aligner/_7897_",
    "u_lane0/u_rx_aligner/_7898_",
    "u_lane0/u_rx_aligner/_7901_",
    "u_lane0/u_rx_aligner/_7905_",
    "u_lane0/u_rx_aligner/_7906_",
    "u_lane0/u_rx_aligner/_7910_",
    "u_lane0/u_rx_aligner/_7914_",
    "u_lane0/u_rx_aligner/_7915_",
    "u_lane0/u_rx_aligner/_7916_",
    "u_lane0/u_rx_aligner/_7918_",
    "u_lane0/u_rx_aligner/_7919_",
    "u_lane0/u_rx_aligner/_7920_",
    "u_lane0/u_rx_aligner/_7921_",
    "u_lane0/u_rx_aligner/_7922_",
    "u_lane0/u_rx_aligner/_7923_",
    "u_lane0/u_rx_aligner/_7924_",
    "u_lane0/u_rx_aligner/_7928_",
    "u_lane0/u_rx_aligner/_7929_",
    "u_lane0/u_rx_aligner/_7930_",
    "u_lane0/u_rx_aligner/_7931_",
    "u_lane0/u_rx_aligner/_7932_",
    "u_lane0/u_rx_aligner/_7933_",
    "u_lane0/u_rx_aligner/_7934_",
    "u_lane0/u_rx_aligner/_7935_",
    "u_lane0/u_rx_aligner/_7936_",
    "u_lane0/u_rx_aligner/_7937_",
    "u_lane0/u_rx_aligner/_7938_",
    "u_lane0/u_rx_aligner/_7939_",
    "u_lane0/u_rx_aligner/_7991_",
    "u_lane0/u_rx_aligner/_8006_",
    "u_lane0/u_rx_aligner/_8007_",
    "u_lane0/u_rx_aligner/_8008_",
    "u_lane0/u_rx_aligner/_8009_",
    "u_lane0/u_rx_aligner/place1157",
    "u_lane0/u_rx_aligner/place604",
    "u_lane0/u_rx_aligner/place606",
    "u_lane0/u_rx_aligner/place615",
    "u_lane0/u_rx_aligner/place616",
    "u_lane0/u_rx_aligner/place629",
    "u_lane0/u_rx_aligner/place654",
    "u_lane0/u_rx_aligner/place655",
    "u_lane0/u_rx_aligner/place734",
    "u_lane1/u_rx_aligner/_5093_",
    "u_lane1/u_rx_aligner/_5094_",
    "u_lane1/u_rx_aligner/_5095_",
    "u_lane1/u_rx_aligner/_5096_",
    "u_lane1/u_rx_aligner/_5104_",
    "u_lane1/u_rx_aligner/_5105_",
    "u_lane1/u_rx_aligner/_5123_",
    "u_lane1/u_rx_aligner/_5125_",
    "u_lane1/u_rx_aligner/_5127_",
    "u_lane1/u_rx_aligner/_5133_",
    "u_lane1/u_rx_aligner/_5134_",
    "u_lane1/u_rx_aligner/_5135_",
    "u_lane1/u_rx_aligner/_5137_",
    "u_lane1/u_rx_aligner/_5146_",
    "u_lane1/u_rx_aligner/_5147_",
    "u_lane1/u_rx_aligner/_5148_",
    "u_lane1/u_rx_aligner/_5151_",
    "u_lane1/u_rx_aligner/_5152_",
    "u_lane1/u_rx_aligner/_5153_",
    "u_lane1/u_rx_aligner/_5154_",
    "u_lane1/u_rx_aligner/_5155_",
    "u_lane1/u_rx_aligner/_5156_",
    "u_lane1/u_rx_aligner/_5157_",
    "u_lane1/u_rx_aligner/_5158_",
    "u_lane1/u_rx_aligner/_5159_",
    "u_lane1/u_rx_aligner/_5160_",
    "u_lane1/u_rx_aligner/_5161_",
    "u_lane1/u_rx_aligner/_5164_",
    "u_lane1/u_rx_aligner/_5172_",
    "u_lane1/u_rx_aligner/_5173_",
    "u_lane1/u_rx_aligner/_5174_",
    "u_lane1/u_rx_aligner/_5175_",
    "u_lane1/u_rx_aligner/_5176_",
    "u_lane1/u_rx_aligner/_5180_",
    "u_lane1/u_rx_aligner/_5181_",
    "u_lane1/u_rx_aligner/_5182_",
    "u_lane1/u_rx_aligner/_5183_",
    "u_lane1/u_rx_aligner/_5187_",
    "u_lane1/u_rx_aligner/_5188_",
    "u_lane1/u_rx_aligner/_5190_",
    "u_lane1/u_rx_aligner/_5191_",
    "u_lane1/u_rx_aligner/_5192_",
    "u_lane1/u_rx_aligner/_5193_",
    "u_lane1/u_rx_aligner/_5194_",
    "u_lane1/u_rx_aligner/_5195_",
    "u_lane1/u_rx_aligner/_5201_",
    "u_lane1/u_rx_aligner/_5202_",
    "u_lane1/u_rx_aligner/_5203_",
    "u_lane1/u_rx_aligner/_5204_",
    "u_lane1/u_rx_aligner/_5205_",
    "u_lane1/u_rx_aligner/_5206_",
    "u_lane1/u_rx_aligner/_5207_",
    "u_lane1/u_rx_aligner/_5208_",
    "u_lane1/u_rx_aligner/_5209_",
    "u_lane1/u_rx_aligner/_5210_",
    "u_lane1/u_rx_aligner/_5212_",
    "u_lane1/u_rx_aligner/_5250_",
    "u_lane1/u_rx_aligner/_5251_",
    "u_lane1/u_rx_aligner/_5252_",
    "u_lane1/u_rx_aligner/_5253_",
    "u_lane1/u_rx_aligner/_5254_",
    "u_lane1/u_rx_aligner/_5255_",
    "u_lane1/u_rx_aligner/_5256_",
    "u_lane1/u_rx_aligner/_5257_",
    "u_lane1/u_rx_aligner/_5258_",
    "u_lane1/u_rx_aligner/_5261_",
    "u_lane1/u_rx_aligner/_5262_",
    "u_lane1/u_rx_aligner/_5263_",
    "u_lane1/u_rx_aligner/_5264_",
    "u_lane1/u_rx_aligner/_5265_",
    "u_lane1/u_rx_aligner/_5266_",
    "u_lane1/u_rx_aligner/_5268_",
    "u_lane1/u_rx_aligner/_5269_",
    "u_lane1/u_rx_aligner/_5270_",
    "u_lane1/u_rx_aligner/_5271_",
    "u_lane1/u_rx_aligner/_5272_",
    "u_lane1/u_rx_aligner/_5273_",
    "u_lane1/u_rx_aligner/_5274_",
    "u_lane1/u_rx_aligner/_5275_",
    "u_lane1/u_rx_aligner/_5276_",
    "u_lane1/u_rx_aligner/_5277_",
    "u_lane1/u_rx_aligner/_5278_",
    "u_lane1/u_rx_aligner/_5279_",
    "u_lane1/u_rx_aligner/_5281_",
    "u_lane1/u_rx_aligner/_5282_",
    "u_lane1/u_rx_aligner/_5283_",
    "u_lane1/u_rx_aligner/_5284_",
    "u_lane1/u_rx_aligner/_5285_",
    "u_lane1/u_rx_aligner/_5286_",
    "u_lane1/u_rx_aligner/_5287_",
    "u_lane1/u_rx_aligner/_5288_",
    "u_lane1/u_rx_aligner/_5289_",
    "u_lane1/u_rx_aligner/_5290_",
    "u_lane1/u_rx_aligner/_5292_",
    "u_lane1/u_rx_aligner/_5293_",
    "u_lane1/u_rx_aligner/_5294_",
    "u_lane1/u_rx_aligner/_5296_",
    "u_lane1/u_rx_aligner/_5297_",
    "u_lane1/u_rx_aligner/_5298_",
    "u_lane1/u_rx_aligner/_5299_",
    "u_lane1/u_rx_aligner/_5300_",
    "u_lane1/u_rx_aligner/_5301_",
    "u_lane1/u_rx_aligner/_5302_",
    "u_lane1/u_rx_aligner/_5303_",
    "u_lane1/u_rx_aligner/_5304_",
    "u_lane1/u_rx_aligner/_5305_",
    "u_lane1/u_rx_aligner/_5306_",
    "u_lane1/u_rx_aligner/_5307_",
    "u_lane1/u_rx_aligner/_5308_",
    "u_lane1/u_rx_aligner/_5309_",
    "u_lane1/u_rx_aligner/_5310_",
    "u_lane1/u_rx_aligner/_5311_",
    "u_lane1/u_rx_aligner/_5312_",
    "u_lane1/u_rx_aligner/_5313_",
    "u_lane1/u_rx_aligner/_5314_",
    "u_lane1/u_rx_aligner/_5316_",
    "u_lane1/u_rx_aligner/_5317_",
    "u_lane1/u_rx_aligner/_5318_",
    "u_lane1/u_rx_aligner/_5319_",
    "u_lane1/u_rx_aligner/_5320_",
    "u_lane1/u_rx_aligner/_5321_",
    "u_lane1/u_rx_aligner/_5323_",
    "u_lane1/u_rx_aligner/_5324_",
    "u_lane1/u_rx_aligner/_5325_",
    "u_lane1/u_rx_aligner/_5326_",
    "u_lane1/u_rx_aligner/_5327_",
    "u_lane1/u_rx_aligner/_5328_",
    "u_lane1/u_rx_aligner/_5329_",
    "u_lane1/u_rx_aligner/_5330_",
    "u_lane1/u_rx_aligner/_5331_",
    "u_lane1/u_rx_aligner/_5332_",
    "u_lane1/u_rx_aligner/_5333_",
    "u_lane1/u_rx_aligner/_5334_",
    "u_lane1/u_rx_aligner/_5335_",
    "u_lane1/u_rx_aligner/_5339_",
    "u_lane1/u_rx_aligner/_5340_",
    "u_lane1/u_rx_aligner/_5341_",
    "u_lane1/u_rx_aligner/_5342_",
    "u_lane1/u_rx_aligner/_5344_",
    "u_lane1/u_rx_aligner/_5345_",
    "u_lane1/u_rx_aligner/_5346_",
    "u_lane1/u_rx_aligner/_5347_",
    "u_lane1/u_rx_aligner/_5348_",
    "u_lane1/u_rx_aligner/_5349_",
    "u_lane1/u_rx_aligner/_5350_",
    "u_lane1/u_rx_aligner/_5351_",
    "u_lane1/u_rx_aligner/_5352_",
    "u_lane1/u_rx_aligner/_5353_",
    "u_lane1/u_rx_aligner/_5354_",
    "u_lane1/u_rx_aligner/_5355_",
    "u_lane1/u_rx_aligner/_5356_",
    "u_lane1/u_rx_aligner/_5358_",
    "u_lane1/u_rx_aligner/_5360_",
    "u_lane1/u_rx_aligner/_5361_",
    "u_lane1/u_rx_aligner/_5362_",
    "u_lane1/u_rx_aligner/_5364_",
    "u_lane1/u_rx_aligner/_5365_",
    "u_lane1/u_rx_aligner/_5366_",
    "u_lane1/u_rx_aligner/_5367_",
    "u_lane1/u_rx_aligner/_5368_",
    "u_lane1/u_rx_aligner/_5369_",
    "u_lane1/u_rx_aligner/_5370_",
    "u_lane1/u_rx_aligner/_5371_",
    "u_lane1/u_rx_aligner/_5372_",
    "u_lane1/u_rx_aligner/_5373_",
    "u_lane1/u_rx_aligner/_5375_",
    "u_lane1/u_rx_aligner/_5376_",
    "u_lane1/u_rx_aligner/_5377_",
    "u_lane1/u_rx_aligner/_5378_",
    "u_lane1/u_rx_aligner/_5379_",
    "u_lane1/u_rx_aligner/_5380_",
    "u_lane1/u_rx_aligner/_5383_",
    "u_lane1/u_rx_aligner/_5385_",
    "u_lane1/u_rx_aligner/_5386_",
    "u_lane1/u_rx_aligner/_5388_",
    "u_lane1/u_rx_aligner/_5389_",
    "u_lane1/u_rx_aligner/_5390_",
    "u_lane1/u_rx_aligner/_5391_",
    "u_lane1/u_rx_aligner/_5392_",
    "u_lane1/u_rx_aligner/_5393_",
    "u_lane1/u_rx_aligner/_5394_",
    "u_lane1/u_rx_aligner/_5395_",
    "u_lane1/u_rx_aligner/_5396_",
    "u_lane1/u_rx_aligner/_5397_",
    "u_lane1/u_rx_aligner/_5398_",
    "u_lane1/u_rx_aligner/_5399_",
    "u_lane1/u_rx_aligner/_5400_",
    "u_lane1/u_rx_aligner/_5402_",
    "u_lane1/u_rx_aligner/_5403_",
    "u_lane1/u_rx_aligner/_5405_",
    "u_lane1/u_rx_aligner/_5406_",
    "u_lane1/u_rx_aligner/_5407_",
    "u_lane1/u_rx_aligner/_5408_",
    "u_lane1/u_rx_aligner/_5409_",
    "u_lane1/u_rx_aligner/_5410_",
    "u_lane1/u_rx_aligner/_5411_",
    "u_lane1/u_rx_aligner/_5412_",
    "u_lane1/u_rx_aligner/_5413_",
    "u_lane1/u_rx_aligner/_5414_",
    "u_lane1/u_rx_aligner/_5415_",
    "u_lane1/u_rx_aligner/_5417_",
    "u_lane1/u_rx_aligner/_5418_",
    "u_lane1/u_rx_aligner/_5419_",
    "u_lane1/u_rx_aligner/_5422_",
    "u_lane1/u_rx_aligner/_5423_",
    "u_lane1/u_rx_aligner/_5424_",
    "u_lane1/u_rx_aligner/_5426_",
    "u_lane1/u_rx_aligner/_5427_",
    "u_lane1/u_rx_aligner/_5428_",
    "u_lane1/u_rx_aligner/_5429_",
    "u_lane1/u_rx_aligner/_5430_",
    "u_lane1/u_rx_aligner/_5431_",
    "u_lane1/u_rx_aligner/_5434_",
    "u_lane1/u_rx_aligner/_5435_",
    "u_lane1/u_rx_aligner/_5436_",
    "u_lane1/u_rx_aligner/_5437_",
    "u_lane1/u_rx_aligner/_5438_",
    "u_lane1/u_rx_aligner/_5439_",
    "u_lane1/u_rx_aligner/_5440_",
    "u_lane1/u_rx_aligner/_5442_",
    "u_lane1/u_rx_aligner/_5444_",
    "u_lane1/u_rx_aligner/_5445_",
    "u_lane1/u_rx_aligner/_5446_",
    "u_lane1/u_rx_aligner/_5447_",
    "u_lane1/u_rx_aligner/_5448_",
    "u_lane1/u_rx_aligner/_5449_",
    "u_lane1/u_rx_aligner/_5450_",
    "u_lane1/u_rx_aligner/_5451_",
    "u_lane1/u_rx_aligner/_5452_",
    "u_lane1/u_rx_aligner/_5453_",
    "u_lane1/u_rx_aligner/_5454_",
    "u_lane1/u_rx_aligner/_5455_",
    "u_lane1/u_rx_aligner/_5456_",
    "u_lane1/u_rx_aligner/_5471_",
    "u_lane1/u_rx_aligner/_5472_",
    "u_lane1/u_rx_aligner/_5482_",
    "u_lane1/u_rx_aligner/_5483_",
    "u_lane1/u_rx_aligner/_5489_",
    "u_lane1/u_rx_aligner/_5490_",
    "u_lane1/u_rx_aligner/_5496_",
    "u_lane1/u_rx_aligner/_5497_",
    "u_lane1/u_rx_aligner/_5502_",
    "u_lane1/u_rx_aligner/_5503_",
    "u_lane1/u_rx_aligner/_5507_",
    "u_lane1/u_rx_aligner/_5508_",
    "u_lane1/u_rx_aligner/_5512_",
    "u_lane1/u_rx_aligner/_5513_",
    "u_lane1/u_rx_aligner/_5516_",
    "u_lane1/u_rx_aligner/_5517_",
    "u_lane1/u_rx_aligner/_5522_",
    "u_lane1/u_rx_aligner/_5523_",
    "u_lane1/u_rx_aligner/_5527_",
    "u_lane1/u_rx_aligner/_5528_",
    "u_lane1/u_rx_aligner/_5530_",
    "u_lane1/u_rx_aligner/_5538_",
    "u_lane1/u_rx_aligner/_5540_",
    "u_lane1/u_rx_aligner/_5542_",
    "u_lane1/u_rx_aligner/_5544_",
    "u_lane1/u_rx_aligner/_5552_",
    "u_lane1/u_rx_aligner/_5554_",
    "u_lane1/u_rx_aligner/_5555_",
    "u_lane1/u_rx_aligner/_5564_",
    "u_lane1/u_rx_aligner/_5565_",
    "u_lane1/u_rx_aligner/_5566_",
    "u_lane1/u_rx_aligner/_5567_",
    "u_lane1/u_rx_aligner/_5568_",
    "u_lane1/u_rx_aligner/_5570_",
    "u_lane1/u_rx_aligner/_5571_",
    "u_lane1/u_rx_aligner/_5572_",
    "u_lane1/u_rx_aligner/_5574_",
    "u_lane1/u_rx_aligner/_5575_",
    "u_lane1/u_rx_aligner/_5578_",
    "u_lane1/u_rx_aligner/_5579_",
    "u_lane1/u_rx_aligner/_5580_",
    "u_lane1/u_rx_aligner/_5588_",
    "u_lane1/u_rx_aligner/_5589_",
    "u_lane1/u_rx_aligner/_5591_",
    "u_lane1/u_rx_aligner/_5592_",
    "u_lane1/u_rx_aligner/_5593_",
    "u_lane1/u_rx_aligner/_5594_",
    "u_lane1/u_rx_aligner/_5595_",
    "u_lane1/u_rx_aligner/_5596_",
    "u_lane1/u_rx_aligner/_5597_",
    "u_lane1/u_rx_aligner/_5598_",
    "u_lane1/u_rx_aligner/_5600_",
    "u_lane1/u_rx_aligner/_5601_",
    "u_lane1/u_rx_aligner/_5602_",
    "u_lane1/u_rx_aligner/_5603_",
    "u_lane1/u_rx_aligner/_5604_",
    "u_lane1/u_rx_aligner/_5605_",
    "u_lane1/u_rx_aligner/_5608_",
    "u_lane1/u_rx_aligner/_5609_",
    "u_lane1/u_rx_aligner/_5610_",
    "u_lane1/u_rx_aligner/_5611_",
    "u_lane1/u_rx_aligner/_5616_",
    "u_lane1/u_rx_aligner/_5617_",
    "u_lane1/u_rx_aligner/_5618_",
    "u_lane1/u_rx_aligner/_5622_",
    "u_lane1/u_rx_aligner/_5623_",
    "u_lane1/u_rx_aligner/_5624_",
    "u_lane1/u_rx_aligner/_5625_",
    "u_lane1/u_rx_aligner/_5626_",
    "u_lane1/u_rx_aligner/_5627_",
    "u_lane1/u_rx_aligner/_5628_",
    "u_lane1/u_rx_aligner/_5630_",
    "u_lane1/u_rx_aligner/_5631_",
    "u_lane1/u_rx_aligner/_5632_",
    "u_lane1/u_rx_aligner/_5633_",
    "u_lane1/u_rx_aligner/_5634_",
    "u_lane1/u_rx_aligner/_5635_",
    "u_lane1/u_rx_aligner/_5639_",
    "u_lane1/u_rx_aligner/_5640_",
    "u_lane1/u_rx_aligner/_5641_",
    "u_lane1/u_rx_aligner/_5642_",
    "u_lane1/u_rx_aligner/_5643_",
    "u_lane1/u_rx_aligner/_5645_",
    "u_lane1/u_rx_aligner/_5646_",
    "u_lane1/u_rx_aligner/_5647_",
    "u_lane1/u_rx_aligner/_5651_",
    "u_lane1/u_rx_aligner/_5652_",
    "u_lane1/u_rx_aligner/_5653_",
    "u_lane1/u_rx_aligner/_5654_",
    "u_lane1/u_rx_aligner/_5655_",
    "u_lane1/u_rx_aligner/_5658_",
    "u_lane1/u_rx_aligner/_5659_",
    "u_lane1/u_rx_aligner/_5660_",
    "u_lane1/u_rx_aligner/_5661_",
    "u_lane1/u_rx_aligner/_5662_",
    "u_lane1/u_rx_aligner/_5663_",
    "u_lane1/u_rx_aligner/_5664_",
    "u_lane1/u_rx_aligner/_5665_",
    "u_lane1/u_rx_aligner/_5669_",
    "u_lane1/u_rx_aligner/_5670_",
    "u_lane1/u_rx_aligner/_5671_",
    "u_lane1/u_rx_aligner/_5672_",
    "u_lane1/u_rx_aligner/_5674_",
    "u_lane1/u_rx_aligner/_5675_",
    "u_lane1/u_rx_aligner/_5676_",
    "u_lane1/u_rx_aligner/_5677_",
    "u_lane1/u_rx_aligner/_5678_",
    "u_lane1/u_rx_aligner/_5679_",
    "u_lane1/u_rx_aligner/_5683_",
    "u_lane1/u_rx_aligner/_5684_",
    "u_lane1/u_rx_aligner/_5687_",
    "u_lane1/u_rx_aligner/_5689_",
    "u_lane1/u_rx_aligner/_5690_",
    "u_lane1/u_rx_aligner/_5691_",
    "u_lane1/u_rx_aligner/_5695_",
    "u_lane1/u_rx_aligner/_5696_",
    "u_lane1/u_rx_aligner/_5697_",
    "u_lane1/u_rx_aligner/_5698_",
    "u_lane1/u_rx_aligner/_5699_",
    "u_lane1/u_rx_aligner/_5700_",
    "u_lane1/u_rx_aligner/_5702_",
    "u_lane1/u_rx_aligner/_5704_",
    "u_lane1/u_rx_aligner/_5705_",
    "u_lane1/u_rx_aligner/_5706_",
    "u_lane1/u_rx_aligner/_5710_",
    "u_lane1/u_rx_aligner/_5711_",
    "u_lane1/u_rx_aligner/_5712_",
    "u_lane1/u_rx_aligner/_5713_",
    "u_lane1/u_rx_aligner/_5716_",
    "u_lane1/u_rx_aligner/_5717_",
    "u_lane1/u_rx_aligner/_5718_",
    "u_lane1/u_rx_aligner/_5719_",
    "u_lane1/u_rx_aligner/_5723_",
    "u_lane1/u_rx_aligner/_5724_",
    "u_lane1/u_rx_aligner/_5725_",
    "u_lane1/u_rx_aligner/_5726_",
    "u_lane1/u_rx_aligner/_5727_",
    "u_lane1/u_rx_aligner/_5735_",
    "u_lane1/u_rx_aligner/_5736_",
    "u_lane1/u_rx_aligner/_5737_",
    "u_lane1/u_rx_aligner/_5743_",
    "u_lane1/u_rx_aligner/_5744_",
    "u_lane1/u_rx_aligner/_5745_",
    "u_lane1/u_rx_aligner/_5747_",
    "u_lane1/u_rx_aligner/_5748_",
    "u_lane1/u_rx_aligner/_5749_",
    "u_lane1/u_rx_aligner/_5750_",
    "u_lane1/u_rx_aligner/_5751_",
    "u_lane1/u_rx_aligner/_5752_",
    "u_lane1/u_rx_aligner/_5753_",
    "u_lane1/u_rx_aligner/_5754_",
    "u_lane1/u_rx_aligner/_5755_",
    "u_lane1/u_rx_aligner/_5760_",
    "u_lane1/u_rx_aligner/_5761_",
    "u_lane1/u_rx_aligner/_5762_",
    "u_lane1/u_rx_aligner/_5767_",
    "u_lane1/u_rx_aligner/_5768_",
    "u_lane1/u_rx_aligner/_5769_",
    "u_lane1/u_rx_aligner/_5774_",
    "u_lane1/u_rx_aligner/_5775_",
    "u_lane1/u_rx_aligner/_5776_",
    "u_lane1/u_rx_aligner/_5781_",
    "u_lane1/u_rx_aligner/_5782_",
    "u_lane1/u_rx_aligner/_5783_",
    "u_lane1/u_rx_aligner/_5788_",
    "u_lane1/u_rx_aligner/_5789_",
    "u_lane1/u_rx_aligner/_5790_",
    "u_lane1/u_rx_aligner/_5794_",
    "u_lane1/u_rx_aligner/_5795_",
    "u_lane1/u_rx_aligner/_7115_",
    "u_lane1/u_rx_aligner/_7117_",
    "u_lane1/u_rx_aligner/_7118_",
    "u_lane1/u_rx_aligner/_7120_",
    "u_lane1/u_rx_aligner/_7121_",
    "u_lane1/u_rx_aligner/_7123_",
    "u_lane1/u_rx_aligner/_7124_",
    "u_lane1/u_rx_aligner/_7313_",
    "u_lane1/u_rx_aligner/_7314_",
    "u_lane1/u_rx_aligner/_7315_",
    "u_lane1/u_rx_aligner/_7316_",
    "u_lane1/u_rx_aligner/_7317_",
    "u_lane1/u_rx_aligner/_7318_",
    "u_lane1/u_rx_aligner/_7319_",
    "u_lane1/u_rx_aligner/_7320_",
    "u_lane1/u_rx_aligner/_7321_",
    "u_lane1/u_rx_aligner/_7322_",
    "u_lane1/u_rx_aligner/_7323_",
    "u_lane1/u_rx_aligner/_7326_",
    "u_lane1/u_rx_aligner/_7328_",
    "u_lane1/u_rx_aligner/_7329_",
    "u_lane1/u_rx_aligner/_7330_",
    "u_lane1/u_rx_aligner/_7345_",
    "u_lane1/u_rx_aligner/_7350_",
    "u_lane1/u_rx_aligner/_7352_",
    "u_lane1/u_rx_aligner/_7355_",
    "u_lane1/u_rx_aligner/_7364_",
    "u_lane1/u_rx_aligner/_7365_",
    "u_lane1/u_rx_aligner/_7366_",
    "u_lane1/u_rx_aligner/_7367_",
    "u_lane1/u_rx_aligner/_7368_",
    "u_lane1/u_rx_aligner/_7371_",
    "u_lane1/u_rx_aligner/_7372_",
    "u_lane1/u_rx_aligner/_7373_",
    "u_lane1/u_rx_aligner/_7374_",
    "u_lane1/u_rx_aligner/_7377_",
    "u_lane1/u_rx_aligner/_7378_",
    "u_lane1/u_rx_aligner/_7379_",
    "u_lane1/u_rx_aligner/_7380_",
    "u_lane1/u_rx_aligner/_7384_",
    "u_lane1/u_rx_aligner/_7385_",
    "u_lane1/u_rx_aligner/_7386_",
    "u_lane1/u_rx_aligner/_7388_",
    "u_lane1/u_rx_aligner/_7389_",
    "u_lane1/u_rx_aligner/_7390_",
    "u_lane1/u_rx_aligner/_7391_",
    "u_lane1/u_rx_aligner/_7392_",
    "u_lane1/u_rx_aligner/_7393_",
    "u_lane1/u_rx_aligner/_7394_",
    "u_lane1/u_rx_aligner/_7395_",
    "u_lane1/u_rx_aligner/_7396_",
    "u_lane1/u_rx_aligner/_7397_",
    "u_lane1/u_rx_aligner/_7399_",
    "u_lane1/u_rx_aligner/_7400_",
    "u_lane1/u_rx_aligner/_7401_",
    "u_lane1/u_rx_aligner/_7402_",
    "u_lane1/u_rx_aligner/_7404_",
    "u_lane1/u_rx_aligner/_7405_",
    "u_lane1/u_rx_aligner/_7406_",
    "u_lane1/u_rx_aligner/_7407_",
    "u_lane1/u_rx_aligner/_7410_",
    "u_lane1/u_rx_aligner/_7411_",
    "u_lane1/u_rx_aligner/_7412_",
    "u_lane1/u_rx_aligner/_7413_",
    "u_lane1/u_rx_aligner/_7415_",
    "u_lane1/u_rx_aligner/_7416_",
    "u_lane1/u_rx_aligner/_7417_",
    "u_lane1/u_rx_aligner/_7418_",
    "u_lane1/u_rx_aligner/_7421_",
    "u_lane1/u_rx_aligner/_7422_",
    "u_lane1/u_rx_aligner/_7423_",
    "u_lane1/u_rx_aligner/_7425_",
    "u_lane1/u_rx_aligner/_7426_",
    "u_lane1/u_rx_aligner/_7427_",
    "u_lane1/u_rx_aligner/_7428_",
    "u_lane1/u_rx_aligner/_7658_",
    "u_lane1/u_rx_aligner/_7659_",
    "u_lane1/u_rx_aligner/_7660_",
    "u_lane1/u_rx_aligner/_7661_",
    "u_lane1/u_rx_aligner/_7728_",
    "u_lane1/u_rx_aligner/_7729_",
    "u_lane1/u_rx_aligner/_7730_",
    "u_lane1/u_rx_aligner/_7731_",
    "u_lane1/u_rx_aligner/_7732_",
    "u_lane1/u_rx_aligner/_7733_",
    "u_lane1/u_rx_aligner/_7734_",
    "u_lane1/u_rx_aligner/_7735_",
    "u_lane1/u_rx_aligner/_7736_",
    "u_lane1/u_rx_aligner/_7737_",
    "u_lane1/u_rx_aligner/_7739_",
    "u_lane1/u_rx_aligner/_7740_",
    "u_lane1/u_rx_aligner/_7741_",
    "u_lane1/u_rx_aligner/_7742_",
    "u_lane1/u_rx_aligner/_7743_",
    "u_lane1/u_rx_aligner/_7744_",
    "u_lane1/u_rx_aligner/_7745_",
    "u_lane1/u_rx_aligner/_7746_",
    "u_lane1/u_rx_aligner/_7747_",
    "u_lane1/u_rx_aligner/_7748_",
    "u_lane1/u_rx_aligner/_7749_",
    "u_lane1/u_rx_aligner/_7750_",
    "u_lane1/u_rx_aligner/_7751_",
    "u_lane1/u_rx_aligner/_7752_",
    "u_lane1/u_rx_aligner/_7753_",
    "u_lane1/u_rx_aligner/_7754_",
    "u_lane1/u_rx_aligner/_7755_",
    "u_lane1/u_rx_aligner/_7756_",
    "u_lane1/u_rx_aligner/_7757_",
    "u_lane1/u_rx_aligner/_7764_",
    "u_lane1/u_rx_aligner/_7896_",
    "u_lane1/u_rx_aligner/_7898_",
    "u_lane1/u_rx_aligner/_7901_",
    "u_lane1/u_rx_aligner/_7902_",
    "u_lane1/u_rx_aligner/_7903_",
    "u_lane1/u_rx_aligner/_7907_",
    "u_lane1/u_rx_aligner/_7919_",
    "u_lane1/u_rx_aligner/_7926_",
    "u_lane1/u_rx_aligner/_7927_",
    "u_lane1/u_rx_aligner/_7928_",
    "u_lane1/u_rx_aligner/_7930_",
    "u_lane1/u_rx_aligner/_7933_",
    "u_lane1/u_rx_aligner/_7935_",
    "u_lane1/u_rx_aligner/_7936_",
    "u_lane1/u_rx_aligner/_7937_",
    "u_lane1/u_rx_aligner/_7941_",
    "u_lane1/u_rx_aligner/_7945_",
    "u_lane1/u_rx_aligner/_7947_",
    "u_lane1/u_rx_aligner/_7949_",
    "u_lane1/u_rx_aligner/_7950_",
    "u_lane1/u_rx_aligner/_7951_",
    "u_lane1/u_rx_aligner/_7952_",
    "u_lane1/u_rx_aligner/_7953_",
    "u_lane1/u_rx_aligner/_7954_",
    "u_lane1/u_rx_aligner/_7955_",
    "u_lane1/u_rx_aligner/_7959_",
    "u_lane1/u_rx_aligner/_7960_",
    "u_lane1/u_rx_aligner/_7961_",
    "u_lane1/u_rx_aligner/_7962_",
    "u_lane1/u_rx_aligner/_7963_",
    "u_lane1/u_rx_aligner/_7964_",
    "u_lane1/u_rx_aligner/_7965_",
    "u_lane1/u_rx_aligner/_7966_",
    "u_lane1/u_rx_aligner/_7967_",
    "u_lane1/u_rx_aligner/_7968_",
    "u_lane1/u_rx_aligner/_7969_",
    "u_lane1/u_rx_aligner/_7970_",
    "u_lane1/u_rx_aligner/_7971_",
    "u_lane1/u_rx_aligner/_7972_",
    "u_lane1/u_rx_aligner/_8024_",
    "u_lane1/u_rx_aligner/_8041_",
    "u_lane1/u_rx_aligner/_8042_",
    "u_lane1/u_rx_aligner/_8043_",
    "u_lane1/u_rx_aligner/_8044_",
    "u_lane1/u_rx_aligner/place1091",
    "u_lane1/u_rx_aligner/place1094",
    "u_lane1/u_rx_aligner/place639",
    "u_lane1/u_rx_aligner/place640",
    "u_lane1/u_rx_aligner/place641",
    "u_lane1/u_rx_aligner/place642",
    "u_lane1/u_rx_aligner/place677",
    "u_lane1/u_rx_aligner/place678",
    "u_lane1/u_rx_aligner/place717",
    "u_lane_deskew/_5152_",
    "u_lane_deskew/_5160_",
    "u_lane_deskew/_5162_",
    "u_lane_deskew/_5229_",
    "u_lane_deskew/_5230_",
    "u_lane_deskew/_5231_",
    "u_lane_deskew/_5236_",
    "u_lane_deskew/_5258_",
    "u_lane_deskew/_5259_",
    "u_lane_deskew/_5265_",
    "u_lane_deskew/_5269_",
    "u_lane_deskew/_5270_",
    "u_lane_deskew/_5283_",
    "u_lane_deskew/_5284_",
    "u_lane_deskew/_5285_",
    "u_lane_deskew/_5289_",
    "u_lane_deskew/_5292_",
    "u_lane_deskew/_5306_",
    "u_lane_deskew/_5315_",
    "u_lane_deskew/_5323_",
    "u_lane_deskew/_5324_",
    "u_lane_deskew/_5325_",
    "u_lane_deskew/_5343_",
    "u_lane_deskew/_5458_",
    "u_lane_deskew/_5462_",
    "u_lane_deskew/_5472_",
    "u_lane_deskew/_5479_",
    "u_lane_deskew/_5480_",
    "u_lane_deskew/_5481_",
    "u_lane_deskew/_5484_",
    "u_lane_deskew/_5485_",
    "u_lane_deskew/_5486_",
    "u_lane_deskew/_5487_",
    "u_lane_deskew/_5488_",
    "u_lane_deskew/_5494_",
    "u_lane_deskew/_5497_",
    "u_lane_deskew/_5498_",
    "u_lane_deskew/_5499_",
    "u_lane_deskew/_5500_",
    "u_lane_deskew/_5501_",
    "u_lane_deskew/_5502_",
    "u_lane_deskew/_5511_",
    "u_lane_deskew/_6609_",
    "u_lane_deskew/_7308_",
    "u_lane_deskew/_7309_",
    "u_lane_deskew/_7319_",
    "u_lane_deskew/_7320_",
    "u_lane_deskew/_7321_",
    "u_lane_deskew/_7324_",
    "u_lane_deskew/_7325_",
    "u_lane_deskew/_7326_",
    "u_lane_deskew/_7327_",
    "u_lane_deskew/_7329_",
    "u_lane_deskew/_7330_",
    "u_lane_deskew/_7331_",
    "u_lane_deskew/_7332_",
    "u_lane_deskew/_7334_",
    "u_lane_deskew/_7335_",
    "u_lane_deskew/_7336_",
    "u_lane_deskew/_7337_",
    "u_lane_deskew/_7338_",
    "u_lane_deskew/_7339_",
    "u_lane_deskew/_7340_",
    "u_lane_deskew/_7347_",
    "u_lane_deskew/_7348_",
    "u_lane_deskew/_7349_",
    "u_lane_deskew/_7350_",
    "u_lane_deskew/_7352_",
    "u_lane_deskew/_7357_",
    "u_lane_deskew/_7358_",
    "u_lane_deskew/_7359_",
    "u_lane_deskew/_7360_",
    "u_lane_deskew/_7363_",
    "u_lane_deskew/_7367_",
    "u_lane_deskew/_7368_",
    "u_lane_deskew/_7369_",
    "u_lane_deskew/_7370_",
    "u_lane_deskew/_7371_",
    "u_lane_deskew/_7372_",
    "u_lane_deskew/_7373_",
    "u_lane_deskew/_7375_",
    "u_lane_deskew/_7380_",
    "u_lane_deskew/_7381_",
    "u_lane_deskew/_7382_",
    "u_lane_deskew/_7383_",
    "u_lane_deskew/_7387_",
    "u_lane_deskew/_7388_",
    "u_lane_deskew/_7389_",
    "u_lane_deskew/_8771_",
    "u_lane_deskew/_8772_",
    "u_lane_deskew/_8773_",
    "u_lane_deskew/_8795_",
    "u_lane_deskew/_8816_",
    "u_lane_deskew/_8939_",
    "u_lane_deskew/_8940_",
    "u_lane_deskew/_8953_",
    "u_lane_deskew/_9045_",
    "u_lane_deskew/_9049_",
    "u_lane_deskew/_9053_",
    "u_lane_deskew/_9054_",
    "u_lane_deskew/_9055_",
    "u_lane_deskew/_9056_",
    "u_lane_deskew/_9057_",
    "u_lane_deskew/_9058_",
    "u_lane_deskew/_9060_",
    "u_lane_deskew/_9061_",
    "u_lane_deskew/_9062_",
    "u_lane_deskew/_9063_",
    "u_lane_deskew/_9064_",
    "u_lane_deskew/_9065_",
]
# END except
reason = "the released next-state logic of the changed registers drives nothing once the patched cones replace it, and the edit removes it"

# RELEASE 1.0 BEHAVIOUR PLANTED AGAIN
# Each fix of the ECO is undone in a copy of the patched sources, and the patched bench must fail.
[[fault]]
name = "eco_tail_pair_idle_only"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_tail_pair_idle_only.patch"
fails = "bench"

[[fault]]
name = "eco_hold_undelivered_symbol"
build = "patch -s build/eco/src/rtl/lane_deskew.sv tests/faults/eco_hold_undelivered_symbol.patch"
fails = "bench"

[[fault]]
name = "eco_aligner_drop_in_flight"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_aligner_drop_in_flight.patch"
fails = "bench"

[[fault]]
name = "eco_aligner_lock_at_loss"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_aligner_lock_at_loss.patch"
fails = "bench"

# The bench reads its tables from the repository root, and a run that cannot open one fails.
[[fault]]
name = "eco_missing_templates"
build = "rm tests/cases/templates.hex"
fails = "bench"
